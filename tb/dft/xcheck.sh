#!/usr/bin/env bash
# Reset X check of one level: LEVEL FILE_LIST SUMMARY LOG [plusargs]
set -uo pipefail
level=$1
files=$2
summary=$3
log=$4
shift 4
plusargs="$*"
top=xcheck_$level
: "${SIM_TEMPLATE:?SIM_TEMPLATE is not set}"
mkdir -p "$(dirname "$summary")" "$(dirname "$log")"
start=$SECONDS
eval "$SIM_TEMPLATE" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
result=FAIL
[[ $status -eq 0 ]] && grep -q '^XCHECK PASS' "$log" && result=PASS
{
  echo "reset X check $level${plusargs:+ ($plusargs)}"
  grep '^XCHECK' "$log" | sed 's/^XCHECK //'
  [[ $status -ne 0 ]] && grep -v '^XCHECK' "$log" | head -4
  echo "simulator exit $status, $seconds s"
  echo "result $result"
} > "$summary"
cat "$summary"
[[ $result == PASS ]]
