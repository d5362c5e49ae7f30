#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# judge a sign-off verdict: SIGNOFF PASS, OPEN or PARTIAL with exit 0
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# kit
step kit make kit

# function of both levels
step engine-function verdict build/ci/engine-function.log \
  signoff run signoff/flow_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/engine-function -j 8
step shard-function verdict build/ci/shard-function.log \
  signoff run signoff/flow_shard.toml --only lock,design,bench,coverage,mutants --out build/ci/shard-function -j 8

# shard through global placement
step shard-place make place-shard-global

# constraints and taps before routing
step shard-early verdict build/ci/shard-early.log \
  signoff run signoff/flow_shard.toml --early build/flow_shard/5_place.odb --out build/ci/shard-early
step engine-synth make synth-engine
step engine-early verdict build/ci/engine-early.log \
  signoff run signoff/flow_engine.toml --early build/flow_engine/synth/synth.v --out build/ci/engine-early

# four-state reset check
step four-state make four-state

# floorplan and scan targets
step floorplan make check-floorplan-ci

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
