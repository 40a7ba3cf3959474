#!/bin/bash
# Four-state reset simulation in Poppy

set -u

cd "$(dirname "$0")/.."

level=firebrat
netlists=()
replacements=()
seed=1
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --tile) level=firebrat_tile ;;
    --netlist) netlists+=("$2"); shift ;;
    --replace) replacements+=("$2"); shift ;;
    --seed) seed="$2"; shift ;;
    +*) plusargs+=("$1") ;;
    *) echo "Usage: tools/four_state.sh [--tile] [--netlist FILE]... [--replace FILE]... [--seed N] [+reset_cycles=N]"; exit 2 ;;
  esac
  shift
done

if ! command -v poppy > /dev/null; then
  echo "poppy is not on PATH"
  exit 2
fi
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
sequential_model="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$sequential_model" ]; then
  echo "Cell model $sequential_model not found"
  exit 2
fi

if [ "$level" = firebrat ]; then
  bench=tests/four_state/reset_tb.sv
  top=reset_tb
else
  bench=tests/four_state/tile_reset_tb.sv
  top=tile_reset_tb
fi
build="${BUILD:-build}/checks/four_state"
mkdir -p "$build"
name="$level"
sources=()

if [ ${#netlists[@]} -eq 0 ]; then
  # List the RTL, with any replaced module in place of its file
  name="$level.rtl"
  rtl=(rtl/common/*.sv rtl/tile/tile_pkg.sv)
  for file in rtl/tile/*.sv; do
    [ "$file" = rtl/tile/tile_pkg.sv ] || rtl+=("$file")
  done
  if [ "$level" = firebrat ]; then
    rtl+=(rtl/top/*.sv)
  fi
  for file in "${rtl[@]}"; do
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        echo "Replacing $file with $replacement"
        file="$replacement"
      fi
    done
    sources+=("$file")
  done
  sources+=(models/fakeregfile_128x64.v "$sequential_model")
  specify_option=()
else
  # Map LVT and SLVT cells onto the RVT models, which have the same function
  name="$level.netlist"
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "Netlist $netlist not found"
      exit 2
    fi
    copy="$build/$(basename "$netlist" .v).rvt.v"
    sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$copy"
    echo "Netlist $netlist, simulated as $copy"
    sources+=("$copy")
  done
  sources+=(models/fakeregfile_128x64.v "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir/empty.v")
  specify_option=(-nospecify)
fi

list="$build/$name.f"
printf '%s\n' "${sources[@]}" "$bench" > "$list"
log="$build/$name.log"
echo "Simulating $level from $list, log in $log"

# Compile and run
poppy sim -f "$list" "${specify_option[@]}" --top "$top" --seed "$seed" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -v '^\s*$' "$log" | grep -i -v 'warning' | tail -40

if [ $status -eq 0 ] && [ "$(grep -c '^FOUR-STATE PASS' "$log")" -eq 1 ] && ! grep -q 'FOUR-STATE FAIL' "$log"; then
  echo "Four-state reset check of $level passed"
  exit 0
fi
echo "Four-state reset check of $level FAILED (simulator exit $status)"
exit 1
