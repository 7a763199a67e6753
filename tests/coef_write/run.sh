#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
# PROOF_RTL names another source folder (stepping B's patched copy); rtl/ by default.
RTL=${PROOF_RTL:-$ROOT/rtl}
OUT=$1
EDIT=${2:-}

rm -rf "$OUT"
mkdir -p "$OUT"

# DESIGN UNDER PROOF
# A case edits a copy of the register file, and the edit must change exactly one line.
for module in scl_clk_gate scl_sync scl_regs scl_seam scl_coef; do
  cp "$RTL/$module.v" "$OUT/"
done
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_regs.v"
  changed=$(diff "$RTL/scl_regs.v" "$OUT/scl_regs.v" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "COEFFICIENT WRITE PROOF FAIL: $EDIT changed $changed lines of scl_regs, 1 expected"
    exit 1
  fi
  diff "$RTL/scl_regs.v" "$OUT/scl_regs.v" | grep '^[<>]'
fi

# PROOF

cp "$ROOT/tests/coef_write/write.sby" "$ROOT/tests/coef_write/write.sv" "$ROOT/tests/coef_write/macro_box.v" "$OUT/"
cd "$OUT"
sed -i "s|^\.\./\.\./tests/scan/sg13g2_slgcp_1.v|$ROOT/tests/scan/sg13g2_slgcp_1.v|" write.sby
timeout 900 sby -f -d proof write.sby > sby.log 2>&1
status=$?
grep -E "summary|Assert failed|counterexample" sby.log | tail -6
if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
  echo "COEFFICIENT WRITE PROOF PASS: the left store's repeated writes change no word and no buffer cycle"
  exit 0
fi
echo "COEFFICIENT WRITE PROOF FAIL (status $status, see $OUT/sby.log)"
exit 1
