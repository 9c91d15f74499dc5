#!/bin/bash
# Builds and checks the protocol models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/formal
threads=4
limit=600
failed=0

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (the models need the rumur package and a C compiler)"
    exit 1
  fi
done
mkdir -p "$work"

# Arguments are the run's name, the model, the expected outcome (pass, or the
# error text of its counterexample) and constant settings NAME=VALUE
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$work/$name.m
  cp "$root/formal/$model" "$source"
  local setting
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL: $name: no constant $key in $model"
      failed=1
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads $threads --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not read the model, see $work/$name.rumur.log"
    failed=1
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier did not compile, see $work/$name.cc.log"
    failed=1
    return
  fi

  local start=$SECONDS status
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local count
  count=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$work/$name.log" | tail -1 | tr -dc '0-9')
  local found
  found=$(grep -A2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

  local verdict
  if [ $status -eq 124 ]; then
    verdict="FAIL: timed out after $limit s"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      verdict="pass"
    else
      verdict="FAIL: ${found:-verifier exit $status}"
    fi
  else
    if [ $status -ne 0 ] && [[ "$found" == *"$expect"* ]]; then
      verdict="counterexample as expected ($found)"
    elif [ $status -eq 0 ]; then
      verdict="FAIL: no counterexample, expected \"$expect\""
    else
      verdict="FAIL: other error ${found:-verifier exit $status}"
    fi
  fi
  case $verdict in
    FAIL*) failed=1 ;;
  esac
  printf '%-26s %10s states %5d s  %s\n' "$name" "${count:-?}" "$seconds" "$verdict"
}

# Message model and the variants that break one of its rules. The bank's own rules are broken on
# the banks alone, each miss going straight to the L2 and every fill straight to its bank.
check messages tl1_messages.m pass
check messages-free-primary-first tl1_messages.m \
  "secondary waits on a live primary" FreePrimaryFirst=true WithTop=false TopFilter=false
check messages-accept-at-beat-1 tl1_messages.m \
  "request answered with a stray fill's data" AcceptAtBeatOne=true WithTop=false TopFilter=false
check messages-reset-alone tl1_messages.m \
  "beat 1 without its beat 0" ResetAlone=true WithTop=false TopFilter=false
check messages-no-top-filter tl1_messages.m \
  "request answered with a stray fill's data" TopFilter=false

# Pipeline model at three entries, at two entries with bit flips and the
# liveness check, and with the weaker release rule at both sizes
check pipeline tl1_pipeline.m pass
check pipeline-flips tl1_pipeline.m pass PrqDepth=2 BitFlips=true CheckLiveness=true
check pipeline-weak-release tl1_pipeline.m \
  "secondary waits on a live primary" WeakRelease=true
check pipeline-flips-weak-release tl1_pipeline.m \
  "secondary waits on a live primary" PrqDepth=2 BitFlips=true WeakRelease=true

if [ $failed -ne 0 ]; then
  echo "MODELS FAIL"
  exit 1
fi
echo "MODELS PASS"
