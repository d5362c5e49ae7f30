#!/usr/bin/env bash
# Protocol model checks
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
models="$root/model/murphi"
work="$root/build/murphi"
limit=300
threads=2
failed_runs=()

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$work"

# Build and run one verifier. EXPECT is "pass", or the message of the
# counterexample that the run must end with. Extra arguments NAME=VALUE set
# constants of the model for this run.
check() {
  local run=$1 model=$2 expect=$3
  shift 3
  local source="$work/$run.m"
  local log="$work/$run.log"

  # set the sizes of this run
  if [[ ! -f "$models/$model.m" ]]; then
    echo "FAIL $run: $models/$model.m not found"
    failed_runs+=("$run")
    return
  fi
  cp "$models/$model.m" "$source"
  local setting name value
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: .*;" "$source"; then
      echo "FAIL $run: $model.m has no constant $name"
      failed_runs+=("$run")
      return
    fi
    sed -i "s/^  $name: .*;/  $name: $value;/" "$source"
  done

  # generate and compile the verifier
  echo "$run: building the verifier${*:+ with $*}"
  if ! rumur --quiet --threads "$threads" --deadlock-detection off \
      --output "$work/$run.c" "$source" > "$work/$run.build.log" 2>&1; then
    echo "FAIL $run: rumur rejected the model, see $work/$run.build.log"
    failed_runs+=("$run")
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$run" "$work/$run.c" -lpthread >> "$work/$run.build.log" 2>&1; then
    echo "FAIL $run: the verifier did not compile, see $work/$run.build.log"
    failed_runs+=("$run")
    return
  fi

  # run it and report progress every 20 s
  echo "$run: checking, time limit $limit s"
  local start=$SECONDS
  timeout "$limit" "$work/$run" > "$log" 2>&1 &
  local pid=$!
  local progress shown=""
  while kill -0 "$pid" 2> /dev/null; do
    sleep 2
    if (( (SECONDS - start) % 20 < 2 )); then
      progress=$(grep -E 'states explored.*\.$|liveness constraints proved.*remaining$' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
      if [[ -n "$progress" && "$progress" != "$shown" ]]; then
        echo "$run: $progress"
        shown=$progress
      fi
    fi
  done
  wait "$pid"
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | awk '{print $1}')

  # judge the run
  if (( status == 124 )); then
    echo "FAIL $run: not complete after $limit s"
    failed_runs+=("$run")
  elif [[ "$expect" == pass ]]; then
    if (( status == 0 )) && grep -q 'No error found' "$log" && [[ -n "$states" ]]; then
      echo "PASS $run: $states states in $seconds s"
    else
      echo "FAIL $run: exit status $status, see $log"
      grep -E 'failed|violated|error|Rule .* fired' "$log" | head -n 60
      failed_runs+=("$run")
    fi
  else
    if (( status == 1 )) && grep -qF "$expect" "$log"; then
      echo "PASS $run: counterexample found as expected ($expect)"
    else
      echo "FAIL $run: expected the counterexample \"$expect\", got exit status $status, see $log"
      failed_runs+=("$run")
    fi
  fi
}

# message protocol with the host
check host_protocol_two_flows host_protocol pass
check host_protocol_one_flow host_protocol pass FLOWS=1 VICTIM_SLOTS=2 READ_SLOTS=2 HOST_READS=2
check host_protocol_first_copy host_protocol pass FLOWS=1 NEWEST_COPY=false
check host_protocol_reset_drops_records host_protocol \
  'invariant "every flow has its latest backend or is lost at a core reset" failed' \
  INSERT_RECORD=false KEEP_QUEUE=false

# shard read-modify-write pipeline
check shard_pipeline shard_pipeline pass
check shard_pipeline_no_spacing shard_pipeline 'outcome differs from sequential execution' RMW_SPACING=false

# summary per model
status=0
for model in host_protocol shard_pipeline; do
  model_failed=0
  for run in "${failed_runs[@]+"${failed_runs[@]}"}"; do
    [[ "$run" == "$model"* ]] && model_failed=1
  done
  if (( model_failed )); then
    echo "MODEL FAIL $model"
    status=1
  else
    echo "MODEL PASS $model"
  fi
done
exit "$status"
