#!/bin/bash
# Workload activity for power

set -u

cd "$(dirname "$0")/.."

top_netlist=""
tile_netlist=""
use_rtl=0
seed=1
period_ns=0.909
window_limit_ns=0
build=build/power
runs=()
usage="Usage: tools/power_activity.sh --top NETLIST --tile NETLIST [--rtl] [--window-ns N] [--seed N] [--build DIR] [RUN ...]"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) use_rtl=1 ;;
    --top) top_netlist="$2"; shift ;;
    --tile) tile_netlist="$2"; shift ;;
    --window-ns) window_limit_ns="$2"; shift ;;
    --seed) seed="$2"; shift ;;
    --build) build="$2"; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload partial idle)
fi
if [ -z "$top_netlist" ] || [ -z "$tile_netlist" ]; then
  echo "$usage"
  exit 2
fi
for file in $top_netlist $tile_netlist; do
  if [ ! -f "$file" ]; then
    echo "Netlist $file not found"
    exit 2
  fi
done
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if [ ! -d "$cell_dir" ]; then
  echo "Cell models $cell_dir not found"
  exit 2
fi
mkdir -p "$build/logs"
scope=power_tb/bench/dut

# Build a bench from a file list, unless its inputs are unchanged since the last build
build_bench() {
  local folder="$1"
  local list="$2"
  local hash
  hash=$( (verilator --version; cat "$list"; grep -v '^-' "$list" | xargs cat) | sha256sum | cut -d' ' -f1)
  if [ -x "$folder/obj/power_tb" ] && [ "$(cat "$folder/inputs.hash" 2>/dev/null)" = "$hash" ]; then
    echo "Bench in $folder is up to date"
    return 0
  fi
  echo "Building the bench in $folder/obj"
  rm -rf "$folder/obj" "$folder/inputs.hash"
  local start=$SECONDS
  if ! verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j 8 \
      --top-module power_tb -Mdir "$folder/obj" -o power_tb -f "$list" > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "Build of $folder failed"
    return 1
  fi
  echo "$hash" > "$folder/inputs.hash"
  echo "Built in $((SECONDS - start)) s"
}

# Check that a run passed, and read one of its figures
run_passed() {
  local log="$1"
  [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error' "$log"
}
figure() {
  grep "^FIGURE $2 " "$1" | tail -1 | awk '{print $3}'
}

# Build the bench on RTL, which gives each run's steady window
mkdir -p "$build/rtl"
grep -v '^#' tb/firebrat_tb.f | sed "s|\$FLOW_HOME|$FLOW_HOME|" > "$build/rtl/files.f"
echo tests/power/power_tb.sv >> "$build/rtl/files.f"
build_bench "$build/rtl" "$build/rtl/files.f" || exit 1

# Build the bench on the netlists, with LVT and SLVT cells on the RVT models of the same function
if [ $use_rtl -eq 0 ]; then
  source_kind=netlist
  folder="$build/netlist"
  mkdir -p "$folder"
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$top_netlist" > "$folder/top.rvt.v"
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$tile_netlist" > "$folder/tile.rvt.v"
  {
    echo tests/power/netlist.vlt
    ls "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v
    echo "$cell_dir/empty.v"
    echo models/fakeregfile_128x64.v
    echo "$folder/top.rvt.v"
    echo "$folder/tile.rvt.v"
    echo tb/firebrat_tb.sv
    echo tests/power/power_tb.sv
  } > "$folder/files.f"
  build_bench "$folder" "$folder/files.f" || exit 1
  echo "Activity from the netlists $top_netlist and $tile_netlist"
else
  source_kind=rtl
  folder="$build/rtl"
  echo "Activity from the RTL, a quick estimate: registers, named clock gates and SRAMs get the activity of"
  echo "their RTL names in $top_netlist and $tile_netlist, and the rest is propagated"
fi

# Find each run's window on RTL
failed=0
declare -A from_ns to_ns dump_to_ns
for run in "${runs[@]}"; do
  log="$build/logs/$run.window.log"
  echo "Run $run on RTL for its window"
  "$build/rtl/obj/power_tb" "+test=$run" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  from_ns[$run]=$(figure "$log" "${run}_from_ns")
  to_ns[$run]=$(figure "$log" "${run}_to_ns")
  if ! run_passed "$log" || [ -z "${from_ns[$run]}" ] || [ -z "${to_ns[$run]}" ]; then
    echo "Run $run failed or printed no window, see $log"
    exit 1
  fi
  dump_to_ns[$run]="${to_ns[$run]}"
  if [ "$window_limit_ns" != 0 ]; then
    dump_to_ns[$run]=$(echo "${from_ns[$run]} ${to_ns[$run]} $window_limit_ns" | awk '{print ($1 + $3 < $2) ? $1 + $3 : $2}')
  fi
  echo "Window of $run: ${from_ns[$run]} to ${to_ns[$run]} ns, dumped to ${dump_to_ns[$run]} ns"
done

# Dump each run over its window, the runs side by side
dump_run() {
  local run="$1"
  local log="$build/logs/$run.$source_kind.log"
  local dump="$build/$run.full.vcd"
  local start=$SECONDS
  "$folder/obj/power_tb" "+test=$run" "+seed=$seed" "+period_ns=$period_ns" \
    "+dump_file=$dump" "+dump_from_ns=${from_ns[$run]}" "+dump_to_ns=${dump_to_ns[$run]}" > "$log" 2>&1
  local seconds=$((SECONDS - start))
  if ! run_passed "$log"; then
    echo "Run $run on the $source_kind failed after $seconds s, see $log"
    return 1
  fi
  if [ "$(figure "$log" "${run}_from_ns")" != "${from_ns[$run]}" ] || [ "$(figure "$log" "${run}_to_ns")" != "${to_ns[$run]}" ]; then
    echo "Run $run on the $source_kind has another window than on RTL, see $log"
    return 1
  fi

  # Cut the dump at the window's end, which then ends its time span
  local end_ps
  end_ps=$(echo "${dump_to_ns[$run]}" | awk '{printf "%d", $1 * 1000 + 0.5}')
  local cut="$build/$run.vcd"
  if [ "$source_kind" = rtl ]; then
    cut="$build/$run.rtl.vcd"
  fi
  awk -v end="$end_ps" '/^#[0-9]+$/ { if (substr($0, 2) + 0 > end) { print "#" end; ended = 1; exit } } { print } END { if (!ended) print "#" end }' \
    "$dump" > "$cut"
  rm -f "$dump"

  # Give the RTL's register and wrapper activity the netlist's names
  if [ "$source_kind" = rtl ]; then
    if ! python3 tests/power/rtl_activity.py --vcd "$cut" --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" \
        --scope "$scope" --out "$build/$run.vcd" > "$build/logs/$run.names.log" 2>&1; then
      cat "$build/logs/$run.names.log"
      echo "Run $run: RTL names could not be matched"
      return 1
    fi
    grep '^Matched' "$build/logs/$run.names.log" | sed "s/^/Run $run: /"
    rm -f "$cut"
  fi
  {
    echo "activity_source $source_kind"
    echo "window_ns ${from_ns[$run]} ${dump_to_ns[$run]}"
    echo "steady_window_ns ${from_ns[$run]} ${to_ns[$run]}"
    echo "scope $scope"
    echo "netlists $top_netlist $tile_netlist"
  } > "$build/$run.activity.txt"
  echo "Run $run passed in $seconds s, activity in $build/$run.vcd ($(du -h "$build/$run.vcd" | cut -f1))"
}
pids=()
for run in "${runs[@]}"; do
  rm -f "$build/$run.vcd" "$build/$run.activity.txt"
  echo "Run $run on the $source_kind with its dump"
  dump_run "$run" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done

if [ $failed -ne 0 ]; then
  echo "Activity FAILED for some runs"
  exit 1
fi
echo "Activity of ${runs[*]} written under $build"
