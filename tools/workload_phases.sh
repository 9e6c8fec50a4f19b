#!/usr/bin/env bash
# the workload run of the base configuration and of the low-power revision with lowpower/phase_monitor.sv bound in, in Verilator
set -euo pipefail

cd "$(dirname "$0")/.."
folder=build/lp-phases
threads=${THREADS:-4}
mkdir -p "$folder"

scripts/eco_source.sh "$folder/base/src" eco rev17 rev18
scripts/eco_source.sh "$folder/revision/src" eco rev17 rev18 lowpower

models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cells=("$models/primitives.v" "$models/sky130_fd_sc_hd.v")

# registers of the gated units only, without the SRAM contents
cat > "$folder/trace.vlt" <<'VLT'
`verilator_config
tracing_off -scope "*"
tracing_on -scope "etr_tb.dut.u_corr*"
tracing_on -scope "etr_tb.dut.u_front*"
tracing_on -scope "etr_tb.dut.u_regs*"
tracing_on -scope "etr_tb.dut.u_readout*"
tracing_on -scope "etr_tb.dut.u_bank*"
tracing_off -scope "etr_tb.dut.u_bank*.memory*"
VLT

field() {
  python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); print(eval(sys.argv[1]))' "$1" "$2"
}

for version in base revision; do
  run=$folder/$version
  design=$run/src/design.json
  mapfile -t rtl < <(field '"\n".join(design["files"])' "$design")
  mapfile -t bench < <(field '"\n".join(design["bench"]["files"])' "$design")
  top=$(field 'design["bench"]["top"]' "$design")
  period=$(field 'design["clocks"][0]["period_ns"]' "$design")
  workload=$(field 'next(run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=workload")' "$design")
  defines=()
  if grep -q 'u_gate_sram0_wr' "$run/src/rtl/etr.sv"; then
    defines=(-DETR_PORT_GATES)
  fi

  # the bench as tools/run_bench.sh builds it, with the monitor and the trace of the gated units
  rm -rf "$run/verilator"
  verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups "$threads" \
    --output-split-cfuncs 1000 -j "$threads" --trace --trace-max-array 4096 --trace-max-width 4096 "${defines[@]}" \
    --top-module "$top" --Mdir "$run/verilator" -o bench "$folder/trace.vlt" \
    "${cells[@]}" "${rtl[@]}" "${bench[@]}" lowpower/phase_monitor.sv > "$run/build.log" 2>&1 \
    || { grep -m 5 -e '%Error' -e 'error:' "$run/build.log"; echo "workload phases: $version does not build"; exit 1; }

  # shellcheck disable=SC2086
  "$run/verilator/bench" +verilator+seed+1 $workload "+period_ns=$period" "+phase_cycles=$run/cycles.txt" \
    "+phase_vcd=$run/units.vcd" > "$run/run.log" 2>&1 || true
  if ! grep -qx 'BENCH PASS' "$run/run.log" || grep -q -e 'BENCH FAIL' -e '%Error' "$run/run.log"; then
    tail -n 5 "$run/run.log"
    echo "workload phases: the workload of $version did not pass"
    exit 1
  fi
done

python3 scripts/workload_phases.py --out "$folder/phases.rst" "$folder/base" "$folder/revision"
