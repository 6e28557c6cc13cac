#!/bin/bash
# Every level and outline from its committed files to a whole sign-off run
#
# Partitions first, since the top's run needs theirs to pass on the same
# GDS. Runs go one at a time: a whole run takes 25 to 60 minutes and up to
# 40 GB. Each run's logs stay in build/signoff/LEVEL-OUTLINE.
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-4}
outlines=${OUTLINES:-base revision}
failed=0
summary=()

# Hold of the scan inputs into the partitions' first flops, from the flat
# timing of the top in shift at the fast corner. No partition's own run
# times that path across the boundary.
scan_in_hold() {
  local file=build/checks/flat_timing/${1}_final_fast_shift.summary
  local slack
  slack=$(awk '$1 == "hold_scan_in_wns_ps" { print $2 }' "$file" 2>/dev/null)
  echo "scan_in hold ${slack:-not timed} ps in shift, flat at the fast corner"
  awk -v slack="$slack" 'BEGIN { exit !(slack ~ /^-?[0-9]+(\.[0-9]+)?$/ && slack + 0 >= 0) }'
}

for outline in $outlines; do
  for level in obj_tile spectral epie_engine; do
    out=build/signoff/$level-$outline
    # The top needs its GDS; its make builds the partitions' views itself.
    targets="gds abstract"
    [[ $level == epie_engine ]] && targets=gds
    if ! make $targets LEVEL=$level OUTLINE=$outline; then
      summary+=("$level-$outline: layout not built")
      failed=1
      continue
    fi
    if ! share=$(scripts/slvt_share.sh build/$level/$outline/final.summary); then
      summary+=("$level-$outline: $share")
      failed=1
    fi
    if [[ $level == epie_engine ]]; then
      make flat-timing OUTLINE=$outline CORNER=fast MODE=shift > /dev/null
      if ! scan=$(scan_in_hold $outline); then
        summary+=("$level-$outline: $scan")
        failed=1
      fi
    fi
    verdict=$(signoff run signoff/$level.toml -D outline=$outline -j "$cores" --out "$out" | tail -1)
    summary+=("$level-$outline: $verdict")
    [[ $verdict == "SIGNOFF PASS"* ]] || failed=1
  done
done

printf '%s\n' "${summary[@]}"
exit $failed
