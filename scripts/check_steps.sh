#!/bin/bash
# usage: check_steps.sh LOG_DIR "STEPS" "SHARED" "LANE" ...
set -u
log_dir=$1 steps=$2 shared=$3
shift 3
make=${MAKE:-make}
start=$(date +%s)
rm -rf "$log_dir"
mkdir -p "$log_dir"

# every step in exactly one lane
lanes=" $* "
for step in $steps; do
  count=$(tr ' ' '\n' <<< "$lanes" | grep -cx -- "$step")
  [ "$count" -eq 1 ] || { echo "check: $step is in $count lanes"; exit 1; }
done
for step in $*; do
  [[ " $steps " == *" $step "* ]] || { echo "check: lane step $step is not a check step"; exit 1; }
done

# status file: exit status, then wall-clock seconds
run_step() {
  local begin status=0
  begin=$(date +%s)
  $make --no-print-directory "$1" < /dev/null > "$log_dir/$1.log" 2>&1 || status=$?
  echo "$status $(($(date +%s) - begin))" > "$log_dir/$1.status.tmp"
  mv "$log_dir/$1.status.tmp" "$log_dir/$1.status"
}

# shared prerequisites, then the lanes side by side
lane_pids=
echo "== shared prerequisites: $shared"
: > "$log_dir/shared.log"
if [ -z "$shared" ] || $make --no-print-directory $shared < /dev/null > "$log_dir/shared.log" 2>&1; then
  cat "$log_dir/shared.log"
  for lane in "$@"; do
    ( for step in $lane; do run_step "$step"; done ) &
    lane_pids="$lane_pids $!"
  done
  trap 'kill $lane_pids 2>/dev/null; exit 1' INT TERM
else
  cat "$log_dir/shared.log"
  echo "check: shared prerequisites failed, so no step can run"
  for step in $steps; do
    echo "not run" > "$log_dir/$step.log"
    echo "1 0" > "$log_dir/$step.status"
  done
fi

lanes_running() {
  local pid
  for pid in $lane_pids; do kill -0 "$pid" 2>/dev/null && return 0; done
  return 1
}

# logs in step order, each as soon as its step ends
passed=0 failed=0 failures= table=
for step in $steps; do
  while [ ! -f "$log_dir/$step.status" ] && lanes_running; do sleep 2; done
  if [ -f "$log_dir/$step.status" ]; then
    read -r status seconds < "$log_dir/$step.status"
  else
    status=1 seconds=0
    echo "lane ended before the step ran" >> "$log_dir/$step.log"
  fi
  echo "== $step"
  cat "$log_dir/$step.log" 2>/dev/null
  if [ "$status" -eq 0 ]; then
    result=PASS passed=$((passed + 1))
  else
    result=FAIL failed=$((failed + 1)) failures="$failures $step"
  fi
  echo "-- $step: $result in $seconds s (log $log_dir/$step.log)"
  table="$table$(printf '  %-4s  %-24s %6s s' "$result" "$step" "$seconds")"$'\n'
done
wait

echo "check: wall-clock time by step"
printf '%s' "$table"
printf '  %-4s  %-24s %6s s\n' "" total "$(($(date +%s) - start))"
echo "check: $passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
