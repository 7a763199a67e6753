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
# A case edits a copy of the vertical accumulator, and the edit must change exactly one line.
# The state code of FOLD is written into the property, so it must still be 4.
cp "$RTL/scl_vacc.v" "$RTL/scl_hacc.v" "$OUT/"
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_vacc.v"
  changed=$(diff "$RTL/scl_vacc.v" "$OUT/scl_vacc.v" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "AREA PROOF FAIL: $EDIT changed $changed lines of scl_vacc, 1 expected"
    exit 1
  fi
  diff "$RTL/scl_vacc.v" "$OUT/scl_vacc.v" | grep '^[<>]'
fi
if ! grep -q "localparam FOLD  = 3'd4;" "$OUT/scl_vacc.v"; then
  echo "AREA PROOF FAIL: FOLD is no longer state 4"
  exit 1
fi

# PROOF
cp "$ROOT/tests/area_stage/invariant.sby" "$ROOT/tests/area_stage/invariant.sv" "$OUT/"
cd "$OUT"
timeout 600 sby -f -d proof invariant.sby > sby.log 2>&1
status=$?
grep -E "summary|Assert failed|counterexample" sby.log | tail -6
if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
  echo "AREA PROOF PASS: at every line start area_stage equals the area bits taken in the last cycle outside FOLD"
  exit 0
fi
echo "AREA PROOF FAIL (status $status, see $OUT/sby.log)"
exit 1
