#!/usr/bin/env bash
# Every level through detailed routing in the base outline and through
# placement in the revision, held to the floorplan checks, early sign-off,
# router DRC, slack, scan shift and equivalence
set -uo pipefail
cd "$(dirname "$0")/.."

OUTLINES=${CI_OUTLINES:-base revision}
mkdir -p build/ci
started=$SECONDS

# Runs one step of a chain with its output in build/ci/NAME.log, and keeps
# a row of the summary in the chain's rows file: name, result, seconds and
# a note. A chain stops at its first failure.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  note=
  if "$@" > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
    tail -20 "$log" > "build/ci/$name.tail"
  fi
  printf '%-34s %-5s %6d  %s\n' "$name" "$result" $((SECONDS - start)) "${note:-}" >> "$rows"
  [[ $result == pass ]]
}

summary_value() {
  awk -v key="$2" '$1 == key { print $2 }' "$1"
}

# A miss is allowed only where signoff/pending lists it under
# LEVEL-STAGE-CHECK or LEVEL-OUTLINE-STAGE-CHECK.
pending() {
  grep -Eq "^($1|$1-$2)-$3-$4([[:space:]]|$)" signoff/pending 2>/dev/null
}

# Setup and hold slack of a stage, from its summary
stage_slack() {
  local level=$1 outline=$2 stage=$3
  local summary=build/$level/$outline/$stage.summary
  cat "$summary" || return 1
  local setup hold status=0
  setup=$(summary_value "$summary" setup_wns_ps)
  hold=$(summary_value "$summary" hold_wns_ps)
  [[ -n $setup && -n $hold ]] || { echo "no slack in $summary"; return 1; }
  note="setup $setup ps, hold $hold ps, $(summary_value "$summary" utilization_pct)%"
  note+=", SLVT $(summary_value "$summary" share_slvt_pct)%"
  scripts/slvt_share.sh "$summary" || { note+=" (over 35%)"; status=1; }
  if ! awk -v wns="$setup" 'BEGIN { exit !(wns >= 0) }'; then
    if pending "$level" "$outline" "$stage" setup; then note+=" (setup pending)"; else status=1; fi
  fi
  if ! awk -v wns="$hold" 'BEGIN { exit !(wns >= 0) }'; then
    if pending "$level" "$outline" "$stage" hold; then note+=" (hold pending)"; else status=1; fi
  fi
  return $status
}

# The router's violations after the ECO and the single-corner repairs,
# counted from the last report
router_drc() {
  local level=$1 outline=$2 stage=${3:-holds}
  local report=build/$level/$outline/${stage}_drc.rpt
  [[ -f $report ]] || { echo "no report $report"; return 1; }
  local count
  count=$(grep -c "violation type" "$report")
  note="$count violations"
  [[ $count -eq 0 ]] && return 0
  pending "$level" "$outline" eco drc && note+=" (pending)"
}

# The router's violations after a level's timing patch, where it has one
patch_drc() {
  local level=$1 outline=$2
  shift 2
  local from
  from=$(make -s --no-print-directory final-from "$@") || return 1
  if [[ $from == holds ]]; then
    note="no patch stage"
    return 0
  fi
  [[ $from == patch ]] || { echo "unknown stage before final: $from"; return 1; }
  router_drc "$level" "$outline" patch
}

# Global and detailed routing, the ECO included. A level whose global
# route still overflows, or whose detailed route leaves violations that
# stop the ECO's extraction, goes no further, which passes only where
# signoff/pending lists that miss.
unrouted=0
routing() {
  local level=$1 outline=$2
  shift 2
  make holds "$@" && return 0
  local dir=build/$level/$outline
  if grep -q "global route overflows" $dir/route.log 2>/dev/null; then
    pending "$level" "$outline" route overflow || return 1
    note="global route overflows (pending), not routed in detail"
  elif [[ -s $dir/droute_drc.rpt ]]; then
    pending "$level" "$outline" droute drc || return 1
    note="$(grep -c "violation type" $dir/droute_drc.rpt) detailed-route violations (pending), no ECO"
  else
    return 1
  fi
  unrouted=1
}

# Early sign-off must end in PARTIAL
early_signoff() {
  local level=$1 outline=$2
  local out=build/signoff/early-$level-$outline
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
  output=$(make check-floorplan "$@")
  local status=$?
  echo "$output"
  note=$(tail -1 <<< "$output" | sed 's/.*: //')
  return $status
}

equivalence() {
  local output
  output=$(make "$@")
  local status=$?
  echo "$output"
  note=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' <<< "$output" | tail -1)
  return $status
}

scan_shift() {
  make scan-shift LEVEL=$1 OUTLINE=$2 NETLIST=build/$1/$2/final.v || return 1
  note=$(grep -h "^result\|^chains" build/dft/scan_shift_$1_$2_final.summary 2>/dev/null | tr '\n' ' ')
}

synthesis() {
  make synth LEVEL=$1 || return 1
  note="$(summary_value build/$1/synth.summary cells) cells"
}

# One level and outline: placement and its checks, then, when routed, the
# clock tree, routing, final views, GDS and their checks
chain() {
  local level=$1 outline=$2 routed=$3
  local id=$level-$outline
  rows=build/ci/$id.rows
  : > "$rows"
  local make_options="LEVEL=$level OUTLINE=$outline"
  [[ $routed == 1 ]] || make_options+=" ABSTRACT_STAGE=place"
  step "place-$id" make place $make_options &&
  step "slack-place-$id" stage_slack $level $outline place &&
  step "floorplan-$id" floorplan_check $make_options &&
  step "early-$id" early_signoff $level $outline || return 1
  if [[ $routed != 1 ]]; then
    step "equiv-place-$id" equivalence equiv-place $make_options
    return
  fi
  unrouted=0
  step "route-$id" routing $level $outline $make_options || return 1
  [[ $unrouted == 0 ]] || return 0
  step "drc-$id" router_drc $level $outline &&
  step "final-$id" make final gds $make_options &&
  step "drc-patch-$id" patch_drc $level $outline $make_options &&
  step "slack-final-$id" stage_slack $level $outline final &&
  step "slack-holds-$id" stage_slack $level $outline holds &&
  step "scan-shift-$id" scan_shift $level $outline &&
  step "equiv-final-$id" equivalence equiv-final $make_options
}

# The SLVT check must pass a share of 35.0% and fail 35.1% and a missing one
slvt_selftest() {
  local dir=build/ci/slvt_selftest
  mkdir -p $dir
  printf 'share_slvt_pct 35.0\n' > $dir/limit.summary
  printf 'share_slvt_pct 35.1\n' > $dir/over.summary
  printf 'cells 1\n' > $dir/missing.summary
  scripts/slvt_share.sh $dir/limit.summary &&
  ! scripts/slvt_share.sh $dir/over.summary &&
  ! scripts/slvt_share.sh $dir/missing.summary
}

# Synthesis of each level and its equivalence, one after the other
rows=build/ci/synth.rows
: > "$rows"
step slvt-selftest slvt_selftest
for level in obj_tile spectral epie_engine; do
  step "synth-$level" synthesis $level &&
  step "equiv-synth-$level" equivalence equiv-synth LEVEL=$level
done

# Partitions side by side with their own thread counts (flow/flow.mk), then
# the top, then the revision. The top's makes remake the partitions' views
# and the revision's remake their base placement, so those run one after
# the other: run side by side, they rewrote the partitions' views while
# the top's global route read them. The revision's partitions are only
# placed, so its top is placed on their placed views.
chain obj_tile base 1 &
chain spectral base 1 &
wait
chain epie_engine base 1
if [[ $OUTLINES == *revision* ]]; then
  chain obj_tile revision 0
  chain spectral revision 0
  chain epie_engine revision 0
fi

echo
printf '%-34s %-5s %6s  %s\n' step result s note
cat build/ci/synth.rows build/ci/*-base.rows
[[ $OUTLINES == *revision* ]] && cat build/ci/*-revision.rows
for tail in build/ci/*.tail; do
  [[ -f $tail ]] || continue
  echo "--- $(basename "$tail" .tail)"
  cat "$tail"
done
failed=$(cat build/ci/*.rows | grep -c " FAIL ")
echo "total $((SECONDS - started)) s, $failed failed"
[[ $failed -eq 0 ]]
