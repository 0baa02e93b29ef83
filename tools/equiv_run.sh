#!/bin/bash
set -u

# eqcheck refuses a path through a symbolic link, and build/ is one
folder=$(realpath "$1")
name=$2
expected=${3:-0}
cd "$folder" || exit 1

start=$(date +%s%N)
taskset -c "${EQUIV_CPUS:-8-11}" eqcheck --config "$name.yaml" > "$name.out" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))

case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="candidate refused" ;;
  4) meaning="job, library or reference refused" ;;
  *) meaning="eqcheck could not run" ;;
esac

result=$(printf "%s: exit %d, %s, %d.%d s wall" "$name" "$status" "$meaning" $((tenths / 10)) $((tenths % 10)))
echo "$result"
echo "$result" >> results.txt
grep -h "Verdict:" "$name.out" | tail -1 | sed 's/^.*Verdict: /  /'

if [ "$status" -ne "$expected" ]; then
  echo "$name: expected exit $expected, see $folder/$name.out"
  tail -15 "$name.out"
  exit 1
fi
