#!/usr/bin/env bash
# Rebuilds every level of both revisions to GDS once, signs each layout off at both grades (900 MHz and
# 1 GHz), runs the own checks of each, proves the ECO netlist equal to the RTL, builds the hand-off views of
# both revisions, and fails when any of them fails. Each step's wall time and its largest process's memory
# go to build/signoff_steps.txt, and the machine's peak memory in use over the whole run to its last line.
#
# Two sign-offs of a level run side by side on four cores each, one for each grade, while the layout and own
# checks of the other levels take the remaining cores. Two top sign-offs took about 11 GB each (rel3), the
# ECO's 13 GB, so no more than two tops run at once.
set -u

SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
GRADE_CPUS_900mhz=${GRADE_CPUS_900mhz:-0-3}
GRADE_CPUS_1ghz=${GRADE_CPUS_1ghz:-4-7}
# Layout and own checks
OTHER_CPUS=${OTHER_CPUS:-8-11}
MAKE=${MAKE:-make}
STEPS=build/signoff_steps.txt
# Free disk that a run needs at its start, in GB, in build/ and in the folder where sign-off copies the project
# for its faults (TMPDIR, else /var/tmp). Release run rel12c (commit 992d5cc) started with about 20 GB free: its
# build folder grew to 20 GB and the two top sign-offs' fault copies ran out of space (faults check ERROR).
SIGNOFF_MIN_FREE_GB=${SIGNOFF_MIN_FREE_GB:-45}
SCRATCH_DIR=${TMPDIR:-/var/tmp}
mkdir -p build/signoff
: > "$STEPS"

# FREE DISK
# df's fourth column of its POSIX output is the space available, in 1024-byte blocks. A folder that df cannot
# read, or a figure that is not a number, stops the run as a shortfall does.
free_gb() {
  df -Pk "$1" 2>/dev/null | awk 'NR == 2 && $4 ~ /^[0-9]+$/ { printf "%d\n", $4 / 1048576; found = 1 } END { exit !found }'
}
for folder in build "$SCRATCH_DIR"; do
  if ! free=$(free_gb "$folder"); then
    echo "make signoff: the free space of $folder cannot be read" | tee -a "$STEPS"
    exit 1
  fi
  if [ "$free" -lt "$SIGNOFF_MIN_FREE_GB" ]; then
    echo "make signoff: $free GB free in $folder, under the $SIGNOFF_MIN_FREE_GB GB that a run needs" | tee -a "$STEPS"
    exit 1
  fi
  echo "free disk in $folder at the start: $free GB" | tee -a "$STEPS"
done

# MEMORY AND DISK SAMPLER
sampler_log=build/signoff_memory.txt
disk_log=build/signoff_disk.txt
: > "$sampler_log"
: > "$disk_log"
( while true; do
    free -m | awk '/^Mem:/ { print $3 }' >> "$sampler_log"
    free_gb build >> "$disk_log"
    sleep 10
  done ) &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

start_all=$(date +%s)

# $1 step name, rest the command; the step's output goes to build/signoff/STEP.log
step() {
  local name=$1
  shift
  echo "== $name: $*"
  /usr/bin/time -f "%e %M" -o build/signoff/$name.time "$@" > build/signoff/$name.log 2>&1
  local status=$?
  # time's last line holds the figures; a command that fails adds a line ahead of it
  local seconds= kilobytes=
  read -r seconds kilobytes < <(tail -n 1 "build/signoff/$name.time" 2>/dev/null)
  if ! [[ $seconds =~ ^[0-9]+(\.[0-9]+)?$ && $kilobytes =~ ^[0-9]+$ ]]; then
    printf '%-14s FAIL time and memory not read from build/signoff/%s.time\n' "$name" "$name" | tee -a "$STEPS"
    return 1
  fi
  printf '%-14s %s %8.0f s %6.1f GB\n' "$name" "$([ $status -eq 0 ] && echo pass || echo FAIL)" \
    "$seconds" "$(echo "$kilobytes / 1048576" | bc -l)" | tee -a "$STEPS"
  return $status
}

# $1 step name, $2 configuration, $3 cores: passes only on SIGNOFF PASS, since SIGNOFF OPEN also exits 0. The
# verdict is added to the steps file, which decides the run's result at the end.
signoff_level() {
  local name=$1 config=$2 cpus=$3 design
  design=$(basename "$config" .toml)
  step "$name" taskset -c "$cpus" signoff run "$config" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS --out "build/signoff/$design"
  local verdict
  verdict=$(grep -a '^SIGNOFF ' "build/signoff/$name.log" | tail -1)
  echo "   $design: ${verdict:-no verdict}"
  if [ "${verdict#SIGNOFF PASS }" = "$verdict" ]; then
    printf '%-14s FAIL verdict: %s\n' "$name" "${verdict:-none}" >> "$STEPS"
    return 1
  fi
}

# $1 step prefix, $2 configuration without the grade: both grades' sign-offs side by side. Their process ids go
# to grade_jobs, which the level waits for by name: a bare wait would also wait for the memory sampler.
both_grades() {
  signoff_level "$1-signoff" "signoff/$2.toml" "$GRADE_CPUS_900mhz" &
  grade_jobs=$!
  signoff_level "$1-signoff-1ghz" "signoff/$2_1ghz.toml" "$GRADE_CPUS_1ghz" &
  grade_jobs="$grade_jobs $!"
}

skipped() {
  echo "== $1: skipped, $2" | tee -a "$STEPS"
  printf '%-14s FAIL skipped\n' "$1" >> "$STEPS"
}

export OWN_CPUS=$OTHER_CPUS CPUS=$OTHER_CPUS ECO_CPUS=$OTHER_CPUS

# BANK
# The top's levels check reads the bank's runs of both grades, so they end before the top's sign-offs start.
# Each level's own checks read the files of its sign-off run, so they follow it.
grade_jobs=
bank_built=0
top_built=0
eco_built=0
step bank-layout $MAKE --no-print-directory bank-gds bank-views && bank_built=1
if [ $bank_built = 1 ]; then
  both_grades bank vds_bank
  if step top-layout $MAKE --no-print-directory top-gds top-final-picture; then
    top_built=1
    # The ECO edits the routed base top. Its edit writes the [frozen] exceptions of both ECO configurations
    # again from its change list; a rebuild must give the committed list, or sign-off would judge
    # configurations that the repository does not hold.
    if step eco-layout $MAKE --no-print-directory eco; then
      eco_built=1
      step eco-except git diff --exit-code -- signoff/manisa_vds_eco_common.toml
    fi
  fi
  wait $grade_jobs
else
  skipped bank "the bank was not laid out"
fi

# TOP
if [ $top_built = 1 ]; then
  both_grades top manisa_vds
  [ $bank_built = 1 ] && step bank-own $MAKE --no-print-directory own-bank
  wait $grade_jobs
else
  skipped top "the base top was not laid out"
fi

# ECO REVISION
if [ $eco_built = 1 ]; then
  both_grades eco manisa_vds_eco
  [ $top_built = 1 ] && step top-own $MAKE --no-print-directory own-top
  step eco-equiv $MAKE --no-print-directory eco-equiv EQUIV_WALL=${ECO_EQUIV_WALL:-2400} EQUIV_CPUS=12-14
  wait $grade_jobs
  step eco-own $MAKE --no-print-directory eco-own
else
  skipped eco "the ECO revision was not laid out"
fi

# HAND-OFF VIEWS
# Both revisions' views, with Liberty and SDC for each grade, each checked by the hand-off's own checks
if [ $eco_built = 1 ]; then
  step handoff $MAKE --no-print-directory handoff
else
  skipped handoff "the ECO revision was not laid out"
fi

kill $sampler 2>/dev/null
peak=$(sort -n "$sampler_log" | tail -1)
elapsed=$(( $(date +%s) - start_all ))
printf 'whole run: %d min, peak memory in use %.1f GB\n' $(( elapsed / 60 )) "$(echo "${peak:-0} / 1024" | bc -l)" \
  | tee -a "$STEPS"
least_free=$(sort -n "$disk_log" | head -1)
echo "least free disk in build: ${least_free:-not sampled} GB" | tee -a "$STEPS"
failed=$(awk '$2 == "FAIL" { print $1 }' "$STEPS" | sort -u | tr '\n' ' ')
if [ -n "$failed" ]; then
  echo "make signoff: failed: $failed" | tee -a "$STEPS"
  exit 1
fi
echo "make signoff: every level signed off and every own check passed" | tee -a "$STEPS"
