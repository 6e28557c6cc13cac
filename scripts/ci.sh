#!/usr/bin/env bash
# The checks that CI runs on every landing. The function checks of the
# sign-off command and the flow run side by side; each is timed, counted as
# passed or failed, and summarized at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-3}
mkdir -p build/ci build/signoff

# A sign-off run of some checks must end in PARTIAL with nothing failed
signoff_only() {
  local level=$1
  local checks=$2
  local out=build/signoff/ci-$level-${checks//,/-}
  signoff run signoff/$level.toml --only "$checks" --out "$out" -j "$JOBS"
}

# One level's function checks, with its verdict on the summary's line
function_level() {
  local level=$1
  local checks=lock,design,bench,coverage,mutants
  local log=build/ci/function-$level.log
  local start=$SECONDS
  signoff_only $level $checks > "$log" 2>&1
  if tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"; then
    echo "pass  $level: $checks  $((SECONDS - start)) s"
  else
    echo "FAIL  $level: $checks  $((SECONDS - start)) s"
    return 1
  fi
}

# The levels side by side, since mutants and coverage at each take the
# better part of an hour
function_checks() {
  local failed=0
  local pids=()
  local level
  for level in epie_engine obj_tile spectral; do
    function_level $level > build/ci/function-$level.summary &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  cat build/ci/function-*.summary
  return $failed
}

start=$SECONDS
python3 model/test_epie_model.py > build/ci/model.log 2>&1
model_status=$?
tail -1 build/ci/model.log

function_checks > build/ci/function.summary 2>&1 &
function_pid=$!
bash scripts/ci_flow.sh
flow_status=$?
wait $function_pid
function_status=$?

echo
echo "=== function checks"
cat build/ci/function.summary
for log in build/ci/function-*.log; do
  grep -E "^(PASS|FAIL|SIGNOFF)|figures:" "$log" | sed "s|^|  $(basename "$log" .log): |"
done

passed=0
failed=0
for status in $model_status $function_status $flow_status; do
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "total $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
