#!/bin/bash
# Testbench runs

set -u

cd "$(dirname "$0")/.."

simulator=verilator
seed=1
period_ns=0.833
fab_period_ns=1.667
build="${BENCH_BUILD:-build/bench}"
jobs=8
jobs_given=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=poppy ;;
    --seed) seed="$2"; shift ;;
    --period) period_ns="$2"; shift ;;
    --fab-period) fab_period_ns="$2"; shift ;;
    --build) build="$2"; shift ;;
    --jobs) jobs="$2"; jobs_given=1; shift ;;
    -*) echo "usage: tools/bench.sh [--four-state] [--seed N] [--period NS] [--fab-period NS] [--build DIR] [--jobs N] [RUN ...]"; exit 2 ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(forward consume workload partial idle reset_core reset_fab both_stalls edges arith ownership commit)
fi

periods=$(awk -v core="$period_ns" -v fab="$fab_period_ns" 'BEGIN {printf "%d_%d", core * 1000 + 0.5, fab * 1000 + 0.5}')
echo "Runs at clk_core $period_ns ns and clk_fab $fab_period_ns ns, cases tests/cases/RUN/$periods"
thread_options=()
if [ -n "$jobs_given" ]; then
  thread_options=(--threads "$jobs" --build-threads "$jobs")
fi
mkdir -p "$build/logs"

# Build once with Verilator
if [ "$simulator" = verilator ]; then
  echo "Building the bench in $build/obj"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module firebrat_tb \
      -Mdir "$build/obj" -o firebrat_tb -f tb/firebrat_tb.f > "$build/logs/build.log" 2>&1; then
    tail -20 "$build/logs/build.log"
    echo "Build failed"
    exit 1
  fi
fi

# Run each case and keep its log
passed=0
failed=0
start_all=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.$simulator.$periods.seed$seed.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/firebrat_tb" "+test=$run" "+seed=$seed" "+fab_period_ns=$fab_period_ns" "+period_ns=$period_ns" > "$log" 2>&1
  else
    poppy sim -f tb/firebrat_tb.f --top firebrat_tb --seed "$seed" "${thread_options[@]}" \
      "+test=$run" "+seed=$seed" "+fab_period_ns=$fab_period_ns" "+period_ns=$period_ns" > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL\|^%Error\|Assertion failed\|\$error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  grep '^FIGURE\|^Minimum' "$log" | sed "s/^/  $run: /"
  printf "%-12s %-4s %6.1f s  %s\n" "$run" "$verdict" "$seconds" "$last"
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf "Total run time %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
