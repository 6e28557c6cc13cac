#!/usr/bin/env bash
# Scan shift check of one netlist: LEVEL NETLIST WORK_DIR SUMMARY [trace options]
set -uo pipefail
level=$1
netlist=$2
work=$3
summary=$4
shift 4
: "${GATE_SIM_RUN:?GATE_SIM_RUN is not set}"

rm -rf "$work"
mkdir -p "$work"
python3 scripts/scan_chains.py prepare --netlist "$netlist" --level "$level" --out "$work" "$@" \
  > "$work/prepare.log" 2>&1
prepare_status=$?
grep -E '^(chain|error|control|scan_|trace|bench|skew|level|partition)' "$work/prepare.log"

# A bench is written whenever the chains trace, even when the scan control
# check failed, and its simulation still runs
if [[ ! -f $work/files.f ]]; then
  if [[ ! -f $work/trace.json ]]; then
    tail -20 "$work/prepare.log"
    printf 'scan shift %s\nnetlist %s\nresult FAIL (no trace)\n' "$level" "$netlist" > "$summary"
    exit 1
  fi
  python3 scripts/scan_chains.py summary --out "$work" --sim-rc 1 --summary "$summary" > /dev/null
  echo "scan shift FAIL: the chains do not trace ($summary)"
  exit 1
fi
[[ $prepare_status -ne 0 ]] && echo "scan controls FAIL, simulating the chains all the same"

start=$SECONDS
$GATE_SIM_RUN -f "$work/files.f" --top scan_shift_tb > "$work/sim.log" 2>&1
sim_status=$?
seconds=$((SECONDS - start))
grep -E '^SCAN' "$work/sim.log" | head -20
python3 scripts/scan_chains.py summary --out "$work" --sim-log "$work/sim.log" --sim-rc $sim_status \
  --prepare-rc $prepare_status --seconds $seconds --summary "$summary" > /dev/null
status=$?
if [[ $status -eq 0 ]]; then
  echo "scan shift PASS ($summary)"
else
  [[ $sim_status -ne 0 ]] && grep -vE '^SCAN' "$work/sim.log" | head -10
  echo "scan shift FAIL ($summary)"
fi
exit $status
