#!/usr/bin/env bash
# Rebuilds every level of both revisions to GDS, runs the sign-off command on each and the own checks of
# each, proves the ECO netlist equal to the RTL, builds the hand-off views of both revisions, and fails when
# any of them fails. Each step's wall time and its largest process's memory go to build/signoff_steps.txt,
# and the machine's peak memory in use over the whole run to its last line.
set -u

SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
SIGNOFF_CPUS=${SIGNOFF_CPUS:-0-7}
MAKE=${MAKE:-make}
STEPS=build/signoff_steps.txt
mkdir -p build/signoff
: > "$STEPS"

# MEMORY SAMPLER
sampler_log=build/signoff_memory.txt
: > "$sampler_log"
( while true; do free -m | awk '/^Mem:/ { print $3 }' >> "$sampler_log"; sleep 10; done ) &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

failed=""
start_all=$(date +%s)

# $1 step name, rest the command; the step's output goes to build/signoff/STEP.log
step() {
  local name=$1
  shift
  echo "== $name: $*"
  /usr/bin/time -f "%e %M" -o build/signoff/$name.time "$@" > build/signoff/$name.log 2>&1
  local status=$?
  read -r seconds kilobytes < build/signoff/$name.time || { seconds=0; kilobytes=0; }
  printf '%-14s %s %8.0f s %6.1f GB\n' "$name" "$([ $status -eq 0 ] && echo pass || echo FAIL)" \
    "$seconds" "$(echo "$kilobytes / 1048576" | bc -l)" | tee -a "$STEPS"
  [ $status -eq 0 ] || failed="$failed $name"
  return $status
}

# $1 step name, $2 configuration: passes only on SIGNOFF PASS, since SIGNOFF OPEN also exits 0
signoff_level() {
  local name=$1 config=$2 design
  design=$(basename "$config" .toml)
  step "$name" taskset -c "$SIGNOFF_CPUS" signoff run "$config" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS \
    --out "build/signoff/$design"
  local verdict
  verdict=$(grep -a '^SIGNOFF ' "build/signoff/$name.log" | tail -1)
  echo "   $design: ${verdict:-no verdict}"
  if [ "${verdict#SIGNOFF PASS }" = "$verdict" ]; then
    case " $failed " in *" $name "*) ;; *) failed="$failed $name" ;; esac
    return 1
  fi
}

# BANK
if step bank-layout $MAKE --no-print-directory bank-gds bank-views; then
  signoff_level bank-signoff signoff/vds_bank.toml
  step bank-own $MAKE --no-print-directory own-bank
fi

# TOP
top_built=0
if step top-layout $MAKE --no-print-directory top-gds top-final-picture; then
  top_built=1
  signoff_level top-signoff signoff/manisa_vds.toml
  step top-own $MAKE --no-print-directory own-top
fi

# ECO REVISION
# The ECO edits the routed base top, so it runs only on a top that was laid out here. Its edit writes the
# [frozen] exceptions of the ECO's configuration again from its change list; a rebuild must give the committed
# list, or sign-off would judge a configuration that the repository does not hold.
eco_built=0
if [ $top_built = 1 ]; then
  if step eco-layout $MAKE --no-print-directory eco; then
    eco_built=1
    step eco-except git diff --exit-code -- signoff/manisa_vds_eco.toml
    signoff_level eco-signoff signoff/manisa_vds_eco.toml
    step eco-own $MAKE --no-print-directory eco-own
    step eco-equiv $MAKE --no-print-directory eco-equiv EQUIV_WALL=${ECO_EQUIV_WALL:-2400}
  fi
else
  echo "== eco: skipped, the base top was not laid out" | tee -a "$STEPS"
  failed="$failed eco"
fi

# HAND-OFF VIEWS
# Both revisions' views, each checked by the hand-off's own checks
if [ $eco_built = 1 ]; then
  step handoff $MAKE --no-print-directory handoff
else
  echo "== handoff: skipped, the ECO revision was not laid out" | tee -a "$STEPS"
  failed="$failed handoff"
fi

kill $sampler 2>/dev/null
peak=$(sort -n "$sampler_log" | tail -1)
elapsed=$(( $(date +%s) - start_all ))
printf 'whole run: %d min, peak memory in use %.1f GB\n' $(( elapsed / 60 )) "$(echo "${peak:-0} / 1024" | bc -l)" \
  | tee -a "$STEPS"
if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed" | tee -a "$STEPS"
  exit 1
fi
echo "make signoff: every level signed off and every own check passed" | tee -a "$STEPS"
