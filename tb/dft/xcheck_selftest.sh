#!/usr/bin/env bash
# Self-test of the reset X check: WORK_DIR SUMMARY
set -uo pipefail
work=$1
summary=$2
dir=$(dirname "$work")
rm -rf "$work"
mkdir -p "$work"
failed=0
results=()

# A bad run must fail in the X check itself, not only in an assertion
bad() {
  local level=$1 plusarg=$2 ok=yes
  local name=$level${plusarg//+/_}
  if bash tb/dft/xcheck.sh "$level" "$dir/xcheck_$level.f" "$work/$name.summary" "$work/$name.log" "$plusarg" \
      > /dev/null; then
    ok="no (it passed)"
  elif ! grep -q '^XCHECK FAIL' "$work/$name.log"; then
    ok="no (failed without the X check's verdict)"
  fi
  [[ $ok != yes ]] && failed=1
  local line
  line="$(printf '%-12s %-16s expected FAIL: %s; %s' "$level" "$plusarg" "$ok" \
    "$(grep -m1 '^XCHECK FAIL' "$work/$name.log" | sed 's/^XCHECK //')")"
  results+=("$line")
  echo "$line"
}

bad obj_tile +x_controls
bad spectral +skip_reset
bad spectral +x_controls
bad epie_engine +skip_reset
bad epie_engine +x_controls

{
  echo "reset X check self-test"
  printf '%s\n' "${results[@]}"
  echo "result $([[ $failed -eq 0 ]] && echo PASS || echo FAIL)"
} > "$summary"
tail -1 "$summary"
exit $failed
