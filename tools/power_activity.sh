#!/bin/bash
# Workload activity for power

set -u

cd "$(dirname "$0")/.."

top_netlist=""
tile_netlist=""
libraries=""
seed=1
period_ns=0.833
window_limit_ns=0
jobs=4
verilate="poppy verilate"
build=build/power
bench_list=tb/firebrat_tb.f
runs=()
usage="Usage: tools/power_activity.sh --top NETLIST --tile NETLIST --libs \"LIBERTY ...\" [--window-ns N] [--seed N] [--jobs N] [--verilate COMMAND] [--build DIR] [--bench-list FILE] [RUN ...]"
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top_netlist="$2"; shift ;;
    --tile) tile_netlist="$2"; shift ;;
    --libs) libraries="$2"; shift ;;
    --window-ns) window_limit_ns="$2"; shift ;;
    --seed) seed="$2"; shift ;;
    --jobs) jobs="$2"; shift ;;
    --verilate) verilate="$2"; shift ;;
    --build) build="$2"; shift ;;
    --bench-list) bench_list="$2"; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload partial idle)
fi
if [ -z "$top_netlist" ] || [ -z "$tile_netlist" ] || [ -z "$libraries" ]; then
  echo "$usage"
  exit 2
fi
for file in $top_netlist $tile_netlist $libraries; do
  if [ ! -f "$file" ]; then
    echo "Input $file not found"
    exit 2
  fi
done
mkdir -p "$build/logs" "$build/netlist"
scope=power_tb/bench/dut
folder="$build/netlist"

# Build a bench from a file list, unless its inputs are unchanged since the last build
build_bench() {
  local list="$1"
  local hash
  hash=$( ($verilate --version; cat "$list"; grep -v '^-' "$list" | xargs cat) | sha256sum | cut -d' ' -f1)
  if [ -x "$folder/obj/power_tb" ] && [ "$(cat "$folder/inputs.hash" 2>/dev/null)" = "$hash" ]; then
    echo "Bench in $folder is up to date"
    return 0
  fi
  echo "Building the bench in $folder/obj"
  rm -rf "$folder/obj" "$folder/inputs.hash"
  local start=$SECONDS
  if ! $verilate --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      -DPOWER_ROUTED_TILE --x-initial unique --x-assign unique \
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
  [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error\|^ERROR' "$log"
}
figure() {
  grep "^FIGURE $2 " "$1" | tail -1 | awk '{print $3}'
}

# Write zero-delay models of the cells from the Liberty files of the power corner
echo "Writing cell models"
python3 tests/power/cell_models.py --out "$folder/cells.v" $libraries > "$build/logs/cells.log" 2>&1 || {
  cat "$build/logs/cells.log"
  exit 1
}
tail -1 "$build/logs/cells.log"

# Copy the netlists without the cells that have no pins (fill, decap, tap), and rename the tile's
tile=$(awk '/^module /{print $2; exit}' "$tile_netlist")
top=$(awk '/^module /{print $2; exit}' "$top_netlist")
grep -Ev '^\s*\S+\s+\S+\s*\(\);\s*$' "$top_netlist" > "$folder/top.v"
grep -Ev '^\s*\S+\s+\S+\s*\(\);\s*$' "$tile_netlist" | sed -E "0,/^module $tile\b/s//module power_tile_routed/" > "$folder/tile.v"

# Let the routed tile stand in for one copy of the tile's RTL, chosen at run time
if ! python3 tests/power/routed_tile.py --tile-netlist "$tile_netlist" --top-netlist "$top_netlist" --scope "${scope//\//.}" \
    --rtl-module power_tile_rtl --routed-module power_tile_routed --out "$folder/routed.sv" > "$build/logs/routed.log" 2>&1; then
  cat "$build/logs/routed.log"
  exit 1
fi
copies=($(sed -n 's/^Tile .* copies //p' "$build/logs/routed.log"))
echo "Tile $tile in $top: ${#copies[@]} copies, ${copies[*]}"

# List the bench: the cell models, the RTL without the top and with the tile renamed, then the netlists
{
  echo tests/power/netlist.vlt
  echo "$folder/cells.v"
  grep -v '^#' "$bench_list" | grep -v '^\$FLOW_HOME/' | while read -r file; do
    if grep -Eq "^\s*module\s+$top\b" "$file"; then
      continue
    elif grep -Eq "^\s*module\s+$tile\b" "$file"; then
      sed -E "s/^(\s*)module\s+$tile\b/\1module power_tile_rtl/" "$file" > "$folder/tile_rtl.sv"
      echo "$folder/tile_rtl.sv"
    else
      echo "$file"
    fi
  done
  echo "$folder/top.v"
  echo "$folder/tile.v"
  echo "$folder/routed.sv"
  echo tests/power/power_tb.sv
} > "$folder/files.f"
if ! grep -q tile_rtl.sv "$folder/files.f"; then
  echo "No RTL file of the bench defines $tile"
  exit 1
fi
build_bench "$folder/files.f" || exit 1
echo "Activity from the netlists $top_netlist and $tile_netlist"

# Find each run's window on the top's netlist with the tiles in RTL
declare -A from_ns to_ns dump_to_ns
for run in "${runs[@]}"; do
  log="$build/logs/$run.window.log"
  echo "Run $run for its window"
  "$folder/obj/power_tb" "+test=$run" "+seed=$seed" "+period_ns=$period_ns" +verilator+rand+reset+2 > "$log" 2>&1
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

# Move the routed tile's scope to the copy it stood in for, and cut the dump at the window's end
read -r -d '' rescope <<'EOF'
!defined {
  if ($0 ~ /\$scope module routed \$end/) {
    count = split(path, names, "/")
    for (level = 2; level <= count; level++)
      print "$scope module " names[level] " $end"
    routed = 1
    depth = 0
    next
  }
  if (routed && $0 ~ /\$scope /) {
    depth++
    if (depth == 1)
      sub(/module tile /, "module " copy " ")
  } else if (routed && $0 ~ /\$upscope/) {
    if (depth == 0) {
      for (level = 3; level <= count; level++)
        print "$upscope $end"
      routed = 0
    } else
      depth--
  }
  if ($0 ~ /\$enddefinitions/)
    defined = 1
  print
  next
}
/^#[0-9]+$/ {
  if (substr($0, 2) + 0 > end) {
    print "#" end
    ended = 1
    exit
  }
}
{ print }
END {
  if (!ended)
    print "#" end
}
EOF

# Dump one run with the routed tile in one copy
dump_copy() {
  local run="$1"
  local copy="$2"
  local log="$build/logs/$run.$copy.log"
  local raw="$build/$run.$copy.raw.vcd"
  local start=$SECONDS
  "$folder/obj/power_tb" "+test=$run" "+seed=$seed" "+period_ns=$period_ns" +verilator+rand+reset+2 "+routed_tile=$copy" \
    "+dump_file=$raw" "+dump_from_ns=${from_ns[$run]}" "+dump_to_ns=${dump_to_ns[$run]}" > "$log" 2>&1
  local seconds=$((SECONDS - start))
  if ! run_passed "$log"; then
    echo "Run $run with $copy routed failed after $seconds s, see $log"
    return 1
  fi
  if ! grep -q "^POWER routed tile netlist in .*\.$copy$" "$log"; then
    echo "Run $run: the routed tile did not stand in for $copy, see $log"
    return 1
  fi
  if [ "$(figure "$log" "${run}_from_ns")" != "${from_ns[$run]}" ] || [ "$(figure "$log" "${run}_to_ns")" != "${to_ns[$run]}" ]; then
    echo "Run $run with $copy routed has another window, see $log"
    return 1
  fi
  local end_ps
  end_ps=$(echo "${dump_to_ns[$run]}" | awk '{printf "%d", $1 * 1000 + 0.5}')
  awk -v copy="$copy" -v path="$scope" -v end="$end_ps" "$rescope" "$raw" > "$build/$run.$copy.vcd"
  rm -f "$raw"
  echo "Run $run with $copy routed passed in $seconds s, activity in $build/$run.$copy.vcd ($(du -h "$build/$run.$copy.vcd" | cut -f1))"
}

# Dump every run once for each copy, side by side up to the job count
for run in "${runs[@]}"; do
  rm -f "$build/$run".*.vcd "$build/$run.activity.txt" "$build/logs/$run".*.failed
  for copy in "${copies[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    (dump_copy "$run" "$copy" || touch "$build/logs/$run.$copy.failed") &
  done
done
wait
if ls "$build/logs/"*.failed > /dev/null 2>&1; then
  echo "Activity FAILED for some runs"
  exit 1
fi

# Note each run's window and dumps for the power report
for run in "${runs[@]}"; do
  {
    echo "activity_source netlist"
    echo "window_ns ${from_ns[$run]} ${dump_to_ns[$run]}"
    echo "steady_window_ns ${from_ns[$run]} ${to_ns[$run]}"
    echo "window_cycles $(echo "${from_ns[$run]} ${dump_to_ns[$run]} $period_ns" | awk '{printf "%d", ($2 - $1) / $3 + 0.5}')"
    echo "clock_period_ns $period_ns"
    echo "scope $scope"
    echo "netlists $top_netlist $tile_netlist"
    for copy in "${copies[@]}"; do
      echo "dump $copy $build/$run.$copy.vcd"
    done
  } > "$build/$run.activity.txt"
done
echo "Activity of ${runs[*]} written under $build"
