#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
design=${1:?usage: tests/sweep/run.sh DESIGN_JSON [search] [track] [absence] [stop] [drops] [level] [edge] [sine] [wide] [alone] [unequal] [span]}
shift
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(search track absence stop drops level edge sine wide alone unequal span)
fi
build=${SWEEP_BUILD:-build/sweep}
threads=${THREADS:-4}
search_lags=${SWEEP_LAGS:-24 16 8}
search_seeds=${SWEEP_SEARCH_SEEDS:-1 2 3}
track_seeds=${SWEEP_TRACK_SEEDS:-1 2 3 4 5 6 7 8}
absence_seeds=${SWEEP_ABSENCE_SEEDS:-1 2 3 4}
stop_seeds=${SWEEP_STOP_SEEDS:-1 2 3}
drop_seeds=${SWEEP_DROP_SEEDS:-1 2 3}
signal_seeds=${SWEEP_SIGNAL_SEEDS:-1 2 3 4}
common_seeds=${SWEEP_COMMON_SEEDS:-1 2 3 4}
wall_limit=${SWEEP_WALL_LIMIT:-900}

[ -f "$design" ] || { echo "no design file $design"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { echo "$design names $file, which does not exist"; exit 1; }
done

# the clock gate and clock mux cells that the RTL instantiates, from the kit's own models
cells=("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
bench=(tb/sram_model.sv tests/sweep/etr_sweep_tb.sv)

# runs: LAGS, then the plusargs
runs=()
tracking_lags=${search_lags%% *}
for name in "${cases[@]}"; do
  case $name in
    search)
      for lags in $search_lags; do
        for seed in $search_seeds; do
          runs+=("$lags +case=search +seed=$seed")
        done
      done ;;
    track)
      for seed in $track_seeds; do
        runs+=("$tracking_lags +case=track +seed=$seed")
      done ;;
    absence)
      for lags in $search_lags; do
        for seed in $absence_seeds; do
          runs+=("$lags +case=absence +seed=$seed")
        done
      done ;;
    stop)
      for seed in $stop_seeds; do
        runs+=("$tracking_lags +case=stop +seed=$seed")
      done ;;
    drops)
      for lags in $search_lags; do
        for seed in $drop_seeds; do
          runs+=("$lags +case=drops +seed=$seed")
        done
      done ;;
    level|edge|sine|wide)
      for lags in $search_lags; do
        for seed in $signal_seeds; do
          runs+=("$lags +case=$name +seed=$seed")
        done
      done ;;
    alone|unequal)
      for lags in $search_lags; do
        for seed in $common_seeds; do
          runs+=("$lags +case=$name +seed=$seed")
        done
      done ;;
    span)
      for lags in $search_lags; do
        runs+=("$lags +case=span +seed=1")
      done ;;
    *)
      echo "no case named $name"; exit 1 ;;
  esac
done

mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build/logs/summary.txt"

# one build for each LAGS that a run needs
mapfile -t builds < <(printf '%s\n' "${runs[@]}" | cut -d' ' -f1 | sort -u)
for lags in "${builds[@]}"; do
  start=$(date +%s.%N)
  rm -rf "$build/lags$lags"
  verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -DPASS_LAGS --x-initial unique --x-assign unique -j "$threads" \
    --top-module etr_sweep_tb -GLAGS="$lags" --Mdir "$build/lags$lags" -o bench \
    "${cells[@]}" "${rtl[@]}" "${bench[@]}" > "$build/logs/build.lags$lags.log" 2>&1 \
    || { grep -m 5 -e '%Error' -e 'error:' "$build/logs/build.lags$lags.log"; echo "build at LAGS $lags failed"; exit 1; }
  printf 'build at LAGS %-2s %6.1f s\n' "$lags" "$(echo "$(date +%s.%N) - $start" | bc)"
done

# a run passes when it exits 0, its last line of its own is BENCH PASS and nothing failed
run_one() {
  local lags=$1 args=$2 name log start status last verdict
  name=$(echo "lags$lags $args" | sed 's/+//g; s/ /./g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout "$wall_limit" "$build/lags$lags/bench" +verilator+seed+1 $args > "$log" 2>&1 || status=$?
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=pass
  else
    verdict=FAIL
  fi
  printf '%-30s %-4s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$(date +%s.%N) - $start" | bc)" \
    "$(grep -m 1 -e '^BENCH FAIL' "$log" || true)"
}
export -f run_one
export build wall_limit

for entry in "${runs[@]}"; do
  printf '%s\0%s\0' "${entry%% *}" "${entry#* }"
done | xargs -0 -n 2 -P "$threads" bash -c 'run_one "$@"' _ | sort -V | tee "$build/logs/summary.txt"

[ "$(wc -l < "$build/logs/summary.txt")" -eq ${#runs[@]} ] || { echo "some runs left no verdict"; exit 1; }
if grep -q ' FAIL ' "$build/logs/summary.txt"; then
  echo "$(grep -c ' FAIL ' "$build/logs/summary.txt") of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
