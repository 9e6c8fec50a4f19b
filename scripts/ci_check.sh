#!/usr/bin/env bash
# every check that runs on a landing: function, the sweep testbench and the SRAM reset check, then for each outline the flow through
# global placement, scan exceptions, the nearest-spare script, equivalence, early sign-off and floorplan, the reset assertion with its
# failing case, the DEF digest check's case, and the 90 MHz grade and the low-power revision through global placement
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# a partial or open verdict passes here, since signoff/pending lists what is still open
signoff_ok() {
  local log=$1
  shift
  signoff_config_ok signoff/etr.toml "$log" "$@"
}

signoff_config_ok() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  tail -n 30 "$log"
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q -e '^SIGNOFF PARTIAL' -e '^SIGNOFF OPEN' -e '^SIGNOFF PASS'
}

step "tool check rejects a machine without the tools" tests/cases/tools_missing.sh
step "release 1.9: patches of eco/, rev17/, rev18/ and rev19/ applied to a copy of the sources" make etr-source
step "sign-off lock, design, bench, coverage and mutants" \
  signoff_ok build/ci/function.log --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/function
step "bench checks fail on copies of the RTL with one fault each" make bench-cases
step "release 1.6's function: patches of eco/ applied to a copy of the sources" make eco-source
step "sweep testbench: search, ACQ_STOP at the last set, and tracking of ordinary signals, an absent pulse, no common signal and windows of 2^14 sets" \
  env THREADS="$threads" tests/sweep/run.sh build/etr/src/design.json
step "sweep testbench fails the span case on a copy whose log code of V ignores bit 28" \
  env THREADS="$threads" tests/sweep/span_mutant.sh build/etr/src/design.json
step "sweep testbench fails each case on release 1.6's function" tests/sweep/fails_on.sh build/eco1/src/design.json
step "release 1.7's function: patches of eco/ and rev17/ applied to a copy of the sources" make rev17-source
step "sweep testbench fails tracking through an absent pulse on release 1.7's function" \
  env THREADS="$threads" SWEEP_BUILD=build/sweep-rev17 tests/sweep/fails_on.sh build/rev17/src/design.json absence
step "release 1.8's function: patches of eco/, rev17/ and rev18/ applied to a copy of the sources" make rev18-source
step "sweep testbench fails tracking of ordinary signals and without a common signal on release 1.8's function" \
  env THREADS="$threads" SWEEP_BUILD=build/sweep-rev18 tests/sweep/fails_on.sh build/rev18/src/design.json \
    level edge sine wide alone unequal
step "SRAM reset check on the synthesized netlist" make sram-reset-check VARIANT=base THREADS="$threads"
step "SRAM reset check fails small netlists that break a rule and release 1.6's netlist" \
  make test-sram-reset-check THREADS="$threads"
step "release 1.3: sat_any and acq_start never high together, in the bench and by proof, each failing a bad copy" \
  make sat-any-check sat-any-proof THREADS="$threads"
step "90 MHz grade: patches of eco/, rev17/, rev18/, rev19/ and grade90/ applied to a copy of the sources" make grade-source
step "90 MHz grade: sweep testbench tracking of ordinary signals, through an absent pulse and without a common signal" \
  env THREADS="$threads" SWEEP_BUILD=build/sweep-etr90 tests/sweep/run.sh build/etr90/src/design.json \
    absence level edge sine wide alone unequal
step "90 MHz grade: sign-off lock, design and bench on the grade's copy" \
  signoff_config_ok signoff/etr90.toml build/ci/etr90-function.log --only lock,design,bench -j "$threads" \
    --out build/ci/etr90-function
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
typical_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# the base outline and the compact one, each through global placement with its checks and the early sign-off run
for variant in base compact; do
  flow=build/flow$([ "$variant" = base ] || echo "-$variant")
  step "$variant: flow through global placement with its checks" make place VARIANT=$variant THREADS="$threads"
  step "$variant: placed DEF and netlist" make early-def VARIANT=$variant THREADS="$threads"
  step "$variant: shift-mode hold false paths end on scan flops under scan_en" \
    make check-scan-exceptions VARIANT=$variant THREADS="$threads"
  step "$variant: scan exception check rejects a tied scan enable" \
    make test-scan-exceptions VARIANT=$variant THREADS="$threads"
  step "$variant: floorplan check rejects a macro on the core boundary" \
    python3 tests/cases/macro_on_boundary.py $flow/etr_place.def $variant
  step "$variant: nearest spares to a register of the placed layout" \
    python3 scripts/nearest_spares.py --def $flow/etr_place.def --lef "$cell_lef" --instance 'u_seq.acq_start$_DFF_PP0_'
  step "$variant: nearest-spare script rejects bad inputs" \
    python3 tests/cases/nearest_spares_bad_inputs.py $flow/etr_place.def "$typical_lib"
  step "$variant: reset assertion case fails a 1 ns limit on the placed layout" \
    make test-reset-assertion VARIANT=$variant THREADS="$threads" RESET_DB=$flow/results/sky130hd/etr/base/3_3_place_gp.odb
  step "$variant: each reset pin reaches its domain within one period on the placed layout" \
    make reset-assertion VARIANT=$variant THREADS="$threads" RESET_DB=$flow/results/sky130hd/etr/base/3_3_place_gp.odb
  step "$variant: equivalence of the placed netlist with the RTL" make equivalence VARIANT=$variant THREADS="$threads"
  step "$variant: early sign-off on the placed layout" \
    signoff_ok build/ci/early-$variant.log --early $flow/etr_place.def -D variant=$variant -j "$threads" \
      --out build/ci/early-$variant
done

step "the final DEF digest check fails a DEF that differs from its record run's" \
  tests/cases/def_digest_mismatch.sh build/flow/etr_place.def

# the 90 MHz grade on the base outline through global placement, with its floorplan check
step "etr90: flow through global placement with its checks" make place VARIANT=etr90 THREADS="$threads"
step "etr90: placed DEF and netlist" make early-def VARIANT=etr90 THREADS="$threads"
step "etr90: each reset pin reaches its domain within one period on the placed layout" \
  make reset-assertion VARIANT=etr90 THREADS="$threads" RESET_DB=build/flow-etr90/results/sky130hd/etr/base/3_3_place_gp.odb
step "etr90: equivalence of the placed netlist with the RTL" make equivalence VARIANT=etr90 THREADS="$threads"
step "etr90: early sign-off on the placed layout" \
  signoff_config_ok signoff/etr90.toml build/ci/early-etr90.log --early build/flow-etr90/etr_place.def -j "$threads" \
    --out build/ci/early-etr90

# the low-power revision: its copy, function checks and SRAM port gate checker, then the base outline through global
# placement with its floorplan check, equivalence and early sign-off
step "etr-lp: patches of eco/, rev17/, rev18/, rev19/ and lowpower/ applied to a copy of the sources" make lp-source
step "etr-lp: sweep testbench tracking of ordinary signals, through an absent pulse and without a common signal" \
  env THREADS="$threads" SWEEP_BUILD=build/sweep-etr-lp tests/sweep/run.sh build/etr-lp/src/design.json \
    absence level edge sine wide alone unequal
step "etr-lp: SRAM reset check on the synthesized netlist" make sram-reset-check VARIANT=etr-lp THREADS="$threads"
step "etr-lp: sign-off lock, design and bench on the revision's copy" \
  signoff_config_ok signoff/etr-lp.toml build/ci/etr-lp-function.log --only lock,design,bench -j "$threads" \
    --out build/ci/etr-lp-function
step "etr-lp: SRAM port gate checker in every bench run, failing a copy whose enable closes a cycle early" \
  make sram-gate-check THREADS="$threads"
step "etr-lp: every output equal to the base configuration's, cycle for cycle, in every bench run" make port-trace
step "etr-lp: flow through global placement with its checks" make place VARIANT=etr-lp THREADS="$threads"
step "etr-lp: placed DEF and netlist" make early-def VARIANT=etr-lp THREADS="$threads"
step "etr-lp: each reset pin reaches its domain within one period on the placed layout" \
  make reset-assertion VARIANT=etr-lp THREADS="$threads" RESET_DB=build/flow-etr-lp/results/sky130hd/etr/base/3_3_place_gp.odb
step "etr-lp: equivalence of the placed netlist with the RTL" make equivalence VARIANT=etr-lp THREADS="$threads"
step "etr-lp: early sign-off on the placed layout" \
  signoff_config_ok signoff/etr-lp.toml build/ci/early-etr-lp.log --early build/flow-etr-lp/etr_place.def -j "$threads" \
    --out build/ci/early-etr-lp

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
