#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "== $name: $* (started $(date -u +%FT%TZ))"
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

# judge a whole sign-off run: only SIGNOFF PASS counts
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS'
}

mkdir -p build/release

# build both levels to GDS with their hand-off views
step build make views

# sign-off, the shard first, since the top reads its verdict
# --record renews runs/signoff.csv from this run's figures.
step shard-signoff verdict build/release/flow_shard.log signoff run signoff/flow_shard.toml --record -j 8
step engine-signoff verdict build/release/flow_engine.log signoff run signoff/flow_engine.toml --record -j 13

# the project's own checks
step flat-timing make flat-timing
# flat timing again on the merged layout, whose extraction sees the top's wires over each shard
step merged-timing make merged-timing
step clock-insertion make clock-insertion
step slvt-share make slvt-share
step no-256x64 make no-256x64
step scan-shift-shard make scan-shift-shard
step scan-shift make scan-shift
step four-state make four-state
step floorplan make check-floorplan

echo "signoff: $passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
