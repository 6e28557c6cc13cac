#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, by gatesyn's reference and eqcheck:
#   tools/equiv.sh LEVEL NETLIST WORK_DIR [scan]
# With "scan" the netlist has stitched chains: scan_en is held at 0 and the
# scan outputs are taken off both sides.
set -euo pipefail

level=$1
netlist=$2
work=$3
scan=${4:-}

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs in in/.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libraries=()
for library in $SLOW_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$library")
done
boxes=()
for box in ${BLACK_BOXES:-}; do
  boxes+=(--blackbox "$box")
done
removed=()
if [[ $scan == scan ]]; then
  removed=(--remove-port scan_out)
fi

# Reference
gatesyn ref --top "$level" "${libraries[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Netlist, with scan_out made an inner wire
if [[ $scan == scan ]]; then
  python3 - "$netlist" "$work/in/net.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"module\s+%s\b" % re.escape(top), text).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", module[:header_end])
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", module[header_end:])
open(target, "w").write(text[:start] + header + body + text[end:])
EOF
else
  cp "$netlist" "$work/in/net.v"
fi

# Stages of synthesis guide the search
if [[ -d ${HINTS_DIR:-} ]]; then
  cp -r "$HINTS_DIR" "$work/in/stages"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files: [$(echo $SLOW_LIBS $MACRO_LIBS | sed 's/ \+/, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $CLOCKS | sed 's/ \+/, /g')]"
  # Glitches and crossings between the clocks are the crossing check's.
  if [[ $(echo $CLOCKS | wc -w) -gt 1 ]]; then
    echo "control_rule: off"
  fi
  if [[ $scan == scan ]]; then
    echo "constants: {scan_en: 0}"
  fi
  if [[ -d $work/in/stages ]]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1
exit $status
