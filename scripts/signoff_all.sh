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
    verdict=$(signoff run signoff/$level.toml -D outline=$outline -j "$cores" --out "$out" | tail -1)
    summary+=("$level-$outline: $verdict")
    [[ $verdict == "SIGNOFF PASS"* ]] || failed=1
  done
done

printf '%s\n' "${summary[@]}"
exit $failed
