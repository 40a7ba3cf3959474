#!/bin/bash
# Scan shift simulation in Poppy

set -u

cd "$(dirname "$0")/.."

chains=""
seed=1
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --chains) chains="$2"; shift ;;
    --seed) seed="$2"; shift ;;
    -*) echo "Usage: tools/scan_shift.sh [--chains TABLE] [--seed N] NETLIST..."; exit 2 ;;
    *) netlists+=("$1") ;;
  esac
  shift
done
if [ ${#netlists[@]} -eq 0 ]; then
  echo "Give the stitched netlist"
  exit 2
fi
if ! command -v poppy > /dev/null; then
  echo "poppy is not on PATH"
  exit 2
fi

build="${BUILD:-build}/checks/scan"
mkdir -p "$build"
name=$(basename "${netlists[0]}" .v)

# Trace the chains, unless a table from an earlier netlist is given
if [ -z "$chains" ]; then
  chains="$build/$name.table"
  rm -f "$chains"
  if ! python3 scripts/scan_chains.py "${netlists[@]}" --report "$build/$name.chains" --table "$chains"; then
    echo "Scan shift of $name FAILED: the chains could not be traced"
    exit 1
  fi
fi
if [ ! -f "$chains" ]; then
  echo "Chain table $chains not found"
  exit 2
fi
read -r _ top count < "$chains"
echo "Shifting through $count chains of $top, table $chains"

# Map LVT and SLVT cells onto the RVT models, which have the same function
sources=()
for netlist in "${netlists[@]}"; do
  copy="$build/$(basename "$netlist" .v).rvt.v"
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$copy"
  sources+=("$copy")
done
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
sources+=(models/fakeregfile_128x64.v "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir/empty.v")
defines=(-D "DUT=$top" -D "CHAINS=$count")
if grep -q '\bclk_fab\b' "${netlists[0]}"; then
  defines+=(-D FABRIC_CLOCK)
fi

list="$build/$name.f"
printf '%s\n' "${sources[@]}" tests/scan/shift_tb.sv > "$list"
log="$build/$name.shift.log"
echo "Simulating from $list, log in $log"

# Compile and run
poppy sim -f "$list" "${defines[@]}" -nospecify --top shift_tb --seed "$seed" "+chains=$chains" > "$log" 2>&1
status=$?
grep -v '^\s*$' "$log" | grep -i -v 'warning' | tail -30

if [ $status -eq 0 ] && [ "$(grep -c '^SCAN SHIFT PASS' "$log")" -eq 1 ] && ! grep -q 'SCAN SHIFT FAIL' "$log"; then
  echo "Scan shift of $top passed"
  exit 0
fi
echo "Scan shift of $top FAILED (simulator exit $status)"
exit 1
