#!/usr/bin/env bash
# SLVT share of a layout stage against the limit of 35% of cells
#
# The stage summary gives the share to 0.1%, so 35.0 passes.
set -u
summary=$1
limit=${SLVT_LIMIT_PCT:-35.0}

share=$(awk '$1 == "share_slvt_pct" { print $2 }' "$summary" 2>/dev/null)
if ! [[ $share =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "SLVT share: no figure in $summary"
  exit 1
fi
if awk -v share="$share" -v limit="$limit" 'BEGIN { exit !(share + 0 <= limit + 0) }'; then
  echo "SLVT share $share% of cells, limit $limit%"
else
  echo "SLVT share $share% of cells over the limit of $limit%"
  exit 1
fi
