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
# A case edits a copy of the accumulator, and the edit must change exactly one line.
cp "$RTL/scl_hacc.v" "$OUT/scl_hacc.v"
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_hacc.v"
  changed=$(diff "$RTL/scl_hacc.v" "$OUT/scl_hacc.v" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "PACE PROOF FAIL: $EDIT changed $changed lines of scl_hacc, 1 expected"
    exit 1
  fi
  diff "$RTL/scl_hacc.v" "$OUT/scl_hacc.v" | grep '^[<>]'
fi

# PROOF
cp "$ROOT/tests/hacc_pace/pace.sby" "$ROOT/tests/hacc_pace/pace.sv" "$OUT/"
cd "$OUT"
timeout 600 sby -f -d proof pace.sby > sby.log 2>&1
status=$?
grep -E "summary|Assert failed|counterexample" sby.log | tail -6
if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
  echo "PACE PROOF PASS: bit 2 of k_own is 0 whenever the pace is used"
  exit 0
fi
echo "PACE PROOF FAIL (status $status, see $OUT/sby.log)"
exit 1
