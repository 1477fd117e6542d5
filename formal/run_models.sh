#!/usr/bin/env bash
# Check the Murphi models with rumur: formal/run_models.sh [model.m ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../build/formal}
# Two threads ran out of 300 s on the message model beside other jobs. Four
# threads finish it in under three minutes there, and the limit leaves room for
# a machine twice as loaded.
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-600}

if [ $# -eq 0 ]; then
  set -- "$here/messages.m" "$here/lanes.m"
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

mkdir -p "$work"
failed=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log="$work/$name.log"

  # The message model flags a state whose every enabled rule leads back to
  # itself. The lane model always has a clock edge to take and ends idle, so
  # it bounds its waits with assertions instead.
  case $name in
    messages*) deadlock=stuttering ;;
    *) deadlock=stuck ;;
  esac

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       --output "$work/$name.c" "$model" >"$log" 2>&1; then
    echo "FAIL: $name: rumur could not translate the model (see $log)"
    failed=1
    continue
  fi

  # No -march=native, so the checker behaves the same on every host.
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL: $name: the generated checker did not compile (see $log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within $limit s"
    failed=1
    continue
  fi

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -n 1)
  if grep -q 'No error found' "$log" && [ "$status" -eq 0 ] && [ -n "$states" ]; then
    echo "PASS: $name: $states states in $seconds s"
  elif grep -q 'error(s) found' "$log"; then
    first=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
    [ -n "$first" ] || first=$(grep -m 1 'not hit' "$log" | sed 's/^[[:space:]]*//')
    echo "FAIL: $name: $first (trace in $log)"
    failed=1
  else
    echo "FAIL: $name: exit status $status and no verdict in $log"
    failed=1
  fi
done

exit "$failed"
