#!/usr/bin/env bash
# Runs the testbench's reset_both test in gate simulation from many start states, on netlists whose bench
# binaries a sign-off run has built (OUT/gatesim/final/obj/bench), at 900 MHz and 1 GHz, and prints how many
# starts of each netlist fail and how. It is a survey, not a check of the design: sign-off's gate simulation
# runs seeds 1 to 3 and all ones; this runs more.
#
#   tests/reset_seeds.sh NAME=BENCH [NAME=BENCH ...]       SEEDS="1 2 ... ones" PERIODS="1.111 1"
#
# Each run is started as sign-off starts it, from the project's root. A run passes when it exits 0 and the
# testbench reports BENCH PASS with 0 errors; it fails at the map watch when it exits 1 on BENCH FAIL and the testbench's "map latency:
# u_mapN word ... written for child ..., but only 0 children are in". Anything else (a missing binary, a
# time-out, another error, an unread log) stops the survey with exit 1.
set -u
[ $# -gt 0 ] || { echo "reset_seeds: no NAME=BENCH given" >&2; exit 1; }
SEEDS=${SEEDS:-$(seq 1 24) ones}
PERIODS=${PERIODS:-1.111 1}
OUT=${OUT:-build/reset_seeds}
ROOT=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
for pair in "$@"; do
  bench=${pair#*=}
  [ -x "$bench" ] || { echo "reset_seeds: no bench binary $bench" >&2; exit 1; }
done

declare -A failed runs
for pair in "$@"; do
  name=${pair%%=*}
  bench=$(cd "$(dirname "${pair#*=}")" && pwd)/$(basename "${pair#*=}")
  for period in $PERIODS; do
    for seed in $SEEDS; do
      if [ "$seed" = ones ]; then start="+verilator+rand+reset+1"; else start="+verilator+rand+reset+2 +verilator+seed+$seed"; fi
      log=$OUT/$name.$period.$seed.log
      # shellcheck disable=SC2086
      (cd "$ROOT" && timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$bench" +verilator+seed+1 \
        +test=reset_both +period_ns="$period" $start) > "$log" 2>&1
      status=$?
      key="$name $period"
      runs[$key]=$(( ${runs[$key]:-0} + 1 ))
      if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && grep -q ' 0 errors$' "$log"; then
        result=pass
      elif [ $status -eq 1 ] && grep -q '^BENCH FAIL$' "$log" && grep -q 'map latency: u_map[0-9] word 0x[0-9a-f]* written for child [0-9]*, but only 0 children are in' "$log"; then
        result="fail at the map watch: $(grep -o 'u_map[0-9] word 0x[0-9a-f]*' "$log" | head -1)"
        failed[$key]=$(( ${failed[$key]:-0} + 1 ))
      else
        echo "$name $period $seed: exit $status, neither a pass nor the map watch's error; see $log" >&2
        exit 1
      fi
      echo "$name ${period} ns seed $seed: $result"
    done
  done
done

echo
printf '%-12s %-10s %s\n' netlist period "failed starts"
for pair in "$@"; do
  name=${pair%%=*}
  for period in $PERIODS; do
    key="$name $period"
    printf '%-12s %-10s %d of %d\n' "$name" "$period ns" "${failed[$key]:-0}" "${runs[$key]}"
  done
done
