#!/usr/bin/env bash
# Self-test of the scan shift check: TILE_NETLIST WORK_DIR SUMMARY
set -uo pipefail
tile=$1
work=$2
summary=$3
: "${GATE_SIM_RUN:?GATE_SIM_RUN is not set}"
rm -rf "$work"
mkdir -p "$work"
results=()
failed=0

# A case, its expected verdict and the reason that a failure must give
record() {
  local name=$1 expected=$2 status=$3 pattern=${4:-} file=${5:-}
  local got=PASS ok=yes
  [[ $status -ne 0 ]] && got=FAIL
  [[ $got != "$expected" ]] && ok=no
  if [[ $ok == yes && -n $pattern ]] && ! grep -qE "$pattern" "$file"; then
    ok="no (reason '$pattern' not in $file)"
  fi
  [[ $ok != yes ]] && failed=1
  results+=("$(printf '%-22s expected %-4s got %-4s as it should: %s' "$name" "$expected" "$got" "$ok")")
  echo "== $name: expected $expected, got $got, as it should: $ok"
}

run() {
  local name=$1 netlist=$2
  shift 2
  bash tb/dft/scan_shift.sh obj_tile "$netlist" "$work/$name" "$work/$name.summary" --chains 'clk {0 1 2}' "$@" \
    > "$work/$name.log" 2>&1
}

python3 tb/dft/test_scan_chains.py > "$work/unit.log" 2>&1
record tracer-unit-tests PASS $?

run good "$tile"
record good-tile PASS $?

bash tb/dft/scan_shift.sh scan_mini_top tb/dft/scan_mini_top.v "$work/mini_top" "$work/mini_top.summary" \
  --block "obj_tile=$tile" --chains 'clk {3} reg_clk {4}' > "$work/mini_top.log" 2>&1
record partition-in-level PASS $?

# A partition's scan_out that also drives a flop's D pin
perl -0pe 's/\.D\(d\[1\]\),(\s+\.SE\(scan_en\),\s+\.SI\(hub_q0\))/.D(tile_out2),$1/' tb/dft/scan_mini_top.v \
  > "$work/mini_top_out_to_d.v"
bash tb/dft/scan_shift.sh scan_mini_top "$work/mini_top_out_to_d.v" "$work/mini_top_out_to_d" \
  "$work/mini_top_out_to_d.summary" --block "obj_tile=$tile" --chains 'clk {3} reg_clk {4}' \
  > "$work/mini_top_out_to_d.log" 2>&1
record partition-scan-out-to-d FAIL $? "control error scan_out: u_tile.scan_out on net tile_out2 reaches hub_f1.D" \
  "$work/mini_top_out_to_d.summary"

for kind in swap break se se-inverted scan-in-d scan-in-gate; do
  python3 scripts/scan_chains.py mutate --netlist "$tile" --trace "$work/good/trace.json" --kind $kind --chain 1 \
    --out "$work/mutant_$kind.v" > "$work/mutant_$kind.note"
  cat "$work/mutant_$kind.note"
  run mutant-$kind "$work/mutant_$kind.v"
  status=$?
  result=$work/mutant-$kind.summary
  case $kind in
    swap) record mutant-si-swapped FAIL $status "on no chain" "$result" ;;
    break) record mutant-chain-broken FAIL $status "chain 1: broken" "$result" ;;
    se)
      record mutant-se-tied-off FAIL $status "chain  1 .* mismatches [1-9]" "$result"
      record mutant-se-tied-check FAIL $status "control error scan_en: .*[.]SE is driven by a tie" "$result"
      ;;
    se-inverted) record mutant-se-inverted FAIL $status "control error scan_en: .*[.]SE is scan_en inverted" "$result" ;;
    scan-in-d) record mutant-scan-in-to-d FAIL $status "control error scan_in: scan_in\[1\] reaches .*[.]D " "$result" ;;
    scan-in-gate) record mutant-scan-in-to-gate FAIL $status "control error scan_in: scan_in\[1\] reaches .*[.]A " "$result" ;;
  esac
done

# A level without scan flops, whose scan_in feeds scan_out through a buffer
cat > "$work/feedthrough.v" <<'EOF'
module scan_feedthrough (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 BUFx2_ASAP7_75t_R feed (.A(scan_in[0]),
    .Y(scan_out[0]));
endmodule
EOF
bash tb/dft/scan_shift.sh scan_feedthrough "$work/feedthrough.v" "$work/feedthrough" "$work/feedthrough.summary" \
  > "$work/feedthrough.log" 2>&1
record no-scan-flops FAIL $? "control error no SE pin" "$work/feedthrough.summary"

run skew-length "$tile" --skew 1:length
record bench-length-off-by-1 FAIL $? "chain  1 .* mismatches [1-9]" "$work/skew-length.summary"
run skew-polarity "$tile" --skew 2:polarity
record bench-polarity-flipped FAIL $? "chain  2 .* mismatches [1-9]" "$work/skew-polarity.summary"

{
  echo "scan shift self-test on $tile"
  printf '%s\n' "${results[@]}"
  cat "$work"/mutant_*.note
  echo "result $([[ $failed -eq 0 ]] && echo PASS || echo FAIL)"
} > "$summary"
cat "$summary"
exit $failed
