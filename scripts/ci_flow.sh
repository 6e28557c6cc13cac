#!/usr/bin/env bash
# Every level through placement, held to the floorplan checks, early
# sign-off and equivalence
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUTLINES=${CI_OUTLINES:-base revision}
LEVELS="obj_tile spectral epie_engine"
mkdir -p build/ci
rows=()
failed=0
started=$SECONDS

# Runs one step with its output in build/ci/NAME.log, and keeps a row of
# the summary: name, result, seconds and a note
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
    tail -20 "$log"
  fi
  rows+=("$(printf '%-34s %-5s %6d  %s' "$name" "$result" $((SECONDS - start)) "${note:-}")")
  note=
}

summary_value() {
  awk -v key="$2" '$1 == key { print $2 }' "$1"
}

# Negative setup slack after placement fails unless signoff/pending lists
# it under LEVEL-place-setup or LEVEL-OUTLINE-place-setup.
placement_slack() {
  local level=$1
  local outline=$2
  local summary=build/$level/$outline/place.summary
  cat "$summary" || return 1
  local wns
  wns=$(summary_value "$summary" setup_wns_ps)
  note="WNS $wns ps, TNS $(summary_value "$summary" setup_tns_ps) ps, $(summary_value "$summary" utilization_pct)%"
  note+=", SLVT $(summary_value "$summary" share_slvt_pct)%"
  if awk -v wns="$wns" 'BEGIN { exit !(wns >= 0) }'; then
    return 0
  fi
  if grep -Eq "^($level|$level-$outline)-place-setup([[:space:]]|$)" signoff/pending 2>/dev/null; then
    note+=" (pending)"
    return 0
  fi
  echo "setup slack $wns ps after placement, not in signoff/pending"
  return 1
}

# Early sign-off must end in PARTIAL
early_signoff() {
  local level=$1
  local outline=$2
  local out=build/signoff/early-$level
  [[ $outline == base ]] || out+=-$outline
  local output
  output=$(signoff run signoff/$level.toml -D outline=$outline --early build/$level/$outline/place.def --out "$out")
  local status=$?
  echo "$output"
  local verdict
  verdict=$(tail -1 <<< "$output")
  note=${verdict%%:*}
  [[ $status -eq 0 && $verdict == "SIGNOFF PARTIAL"* ]]
}

floorplan_check() {
  local output
  output=$(make check-floorplan LEVEL=$1 OUTLINE=$2)
  local status=$?
  echo "$output"
  note=$(tail -1 <<< "$output" | sed 's/.*: //')
  return $status
}

equivalence() {
  local output
  output=$(make "$@" THREADS=$THREADS)
  local status=$?
  echo "$output"
  note=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' <<< "$output" | tail -1)
  return $status
}

synthesis() {
  make synth LEVEL=$1 THREADS=$THREADS || return 1
  note="$(summary_value build/$1/synth.summary cells) cells"
}

for level in $LEVELS; do
  step "synth-$level" synthesis $level
  step "equiv-synth-$level" equivalence equiv-synth LEVEL=$level
done

for outline in $OUTLINES; do
  for level in $LEVELS; do
    step "place-$level-$outline" make place LEVEL=$level OUTLINE=$outline THREADS=$THREADS
    step "slack-$level-$outline" placement_slack $level $outline
    step "floorplan-$level-$outline" floorplan_check $level $outline
    step "early-$level-$outline" early_signoff $level $outline
    step "equiv-place-$level-$outline" equivalence equiv-place LEVEL=$level OUTLINE=$outline
  done
done

echo
printf '%-34s %-5s %6s  %s\n' step result s note
printf '%s\n' "${rows[@]}"
echo "total $((SECONDS - started)) s, $failed failed"
[[ $failed -eq 0 ]]
