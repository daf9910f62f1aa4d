#!/bin/bash
set -u
bench=$1
work=$2
runs=${RESET_SEEDS_RUNS:-reset_clk reset_fab reset_both small}
seeds=${RESET_SEEDS:-1 2 3 4 5 6 7 8}
period=${TB_PERIOD:-9.3}
threads=${THREADS:-2}
limit_s=${RESET_SEEDS_LIMIT_S:-300}

fail() {
  echo "reset-seeds: $*"
  echo "reset-seeds: FAIL"
  exit 1
}

test -x "$bench" || fail "$bench is missing or not executable"
test -n "$runs" || fail "no run given"
for seed in $seeds; do
  [[ $seed =~ ^[1-9][0-9]*$ ]] || fail "seed '$seed' is not a positive number"
done
test -n "$seeds" || fail "no seed given"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
echo "reset-seeds: bench $bench"
echo "reset-seeds: seeds $seeds"

# RUNS
# Every register, memory word and bench variable starts from the seed's random values.
one_run() {
  local run=$1 seed=$2
  local log=$work/$run.$seed.log
  local start=$(date +%s%N)
  timeout "$limit_s" "$bench" +test="$run" +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  echo "$? $(( ($(date +%s%N) - start) / 1000000 ))" > "$work/$run.$seed.status"
}

jobs_running=0
for seed in $seeds; do
  for run in $runs; do
    one_run "$run" "$seed" &
    jobs_running=$((jobs_running + 1))
    if [ $jobs_running -ge "$threads" ]; then
      wait -n
      jobs_running=$((jobs_running - 1))
    fi
  done
done
wait

# VERDICTS
# As in make bench, a run passes when its last line above the simulator's trailer is BENCH PASS and
# no line reports a failure. A missing log, a crash, a time-out or a last line that is neither
# verdict fails as well.
total=0
: > "$work/verdicts.txt"
for seed in $seeds; do
  for run in $runs; do
    total=$((total + 1))
    ms=0
    log=$work/$run.$seed.log
    status_file=$work/$run.$seed.status
    verdict=FAIL
    reason=""
    if [ ! -s "$status_file" ]; then
      reason="the run did not end"
    else
      read -r status ms < "$status_file"
      last=$(grep -v -e '^- ' -e '^RULES ' "$log" 2> /dev/null | tail -n 1)
      if [ "$status" = 124 ]; then
        reason="stopped after $limit_s s"
      elif [ ! -s "$log" ]; then
        reason="empty log, exit $status"
      elif ! grep -q "^BENCH run $run:" "$log"; then
        reason="not a run of $run: $(head -n 1 "$log")"
      elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        reason=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
      elif [ "$last" != "BENCH PASS" ]; then
        reason="unparsed end: $last"
      elif [ "$status" != 0 ]; then
        reason="exit $status after BENCH PASS"
      else
        verdict=PASS
        reason=$(grep -m 1 '^BENCH summary' "$log" | cut -d' ' -f3-)
      fi
    fi
    printf '%-11s seed %-4s %s %6s s  %s\n' "$run" "$seed" "$verdict" \
      "$(awk -v ms="$ms" 'BEGIN { printf "%.1f", ms / 1000 }')" "$reason" >> "$work/verdicts.txt"
  done
done
cat "$work/verdicts.txt"

passed=$(awk '$4 == "PASS"' "$work/verdicts.txt" | wc -l)
[ "$passed" -eq "$total" ] || fail "$((total - passed)) of $total runs failed, see $work"
echo "reset-seeds: $passed of $total runs passed"
echo "reset-seeds: PASS"
