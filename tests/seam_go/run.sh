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
# A case edits a copy of the sequencer, and the edit must change exactly one line. The
# state code of LINES is written into the property, so it must still be 6.
cp "$RTL/scl_seam.v" "$OUT/scl_seam.v"
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_seam.v"
  changed=$(diff "$RTL/scl_seam.v" "$OUT/scl_seam.v" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "SEAM PROOF FAIL: $EDIT changed $changed lines of scl_seam, 1 expected"
    exit 1
  fi
  diff "$RTL/scl_seam.v" "$OUT/scl_seam.v" | grep '^[<>]'
fi
if ! grep -q "localparam \[2:0\] LINES = 3'd6;" "$OUT/scl_seam.v"; then
  echo "SEAM PROOF FAIL: LINES is no longer state 6"
  exit 1
fi

# PROOF
cp "$ROOT/tests/seam_go/invariant.sby" "$ROOT/tests/seam_go/invariant.sv" "$OUT/"
cd "$OUT"
timeout 600 sby -f -d proof invariant.sby > sby.log 2>&1
status=$?
grep -E "summary|Assert failed|counterexample" sby.log | tail -6
if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
  echo "SEAM PROOF PASS: go never fires in LINES once every line is sent"
  exit 0
fi
echo "SEAM PROOF FAIL (status $status, see $OUT/sby.log)"
exit 1
