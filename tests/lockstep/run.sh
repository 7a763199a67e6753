#!/bin/bash
# Proof that both pipes read their coefficient stores in the same cycles (lockstep.sv).
# Usage: run.sh OUT [EDIT.sed] [RTL]; a case edits one line of a copy of scl_hacc.v, and RTL
# names another source folder (stepping B's patched copy), rtl/ by default.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
EDIT=${2:-}
RTL=${3:-$ROOT/rtl}

rm -rf "$OUT"
mkdir -p "$OUT"

# DESIGN UNDER PROOF
for f in scl_hacc.v scl_vacc.v scl_coef.v; do
  cp "$RTL/$f" "$OUT/$f" || { echo "LOCKSTEP PROOF FAIL: $RTL/$f missing"; exit 1; }
done
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_hacc.v"
  changed=$(diff "$RTL/scl_hacc.v" "$OUT/scl_hacc.v" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "LOCKSTEP PROOF FAIL: $EDIT changed $changed lines of scl_hacc, 1 expected"
    exit 1
  fi
  diff "$RTL/scl_hacc.v" "$OUT/scl_hacc.v" | grep '^[<>]'
fi

# PROOF
cp "$ROOT/tests/lockstep/lockstep.sby" "$ROOT/tests/lockstep/lockstep.sv" "$ROOT/tests/coef_write/macro_box.v" "$OUT/"
cd "$OUT"
# The cover task must reach every cover statement, so that the claim is not empty.
timeout 600 sby -f -d reach lockstep.sby cover > reach.log 2>&1
reach=$?
reached=$(grep -c "Reached cover statement" reach.log)
if [ $reach -ne 0 ] || ! grep -q "DONE (PASS" reach.log || [ "$reached" -ne 3 ]; then
  echo "LOCKSTEP PROOF FAIL: the cover task reached $reached of 3 cover statements (status $reach, see $OUT/reach.log)"
  exit 1
fi
echo "cover: 3 of 3 cover statements reached"

timeout 900 sby -f -d proof lockstep.sby prove > sby.log 2>&1
status=$?
grep -E "summary|Assert failed|failed assertion|counterexample" sby.log | tail -8
if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
  echo "LOCKSTEP PROOF PASS ($RTL): after reset both pipes raise h_read and v_request in the same cycles"
  exit 0
fi
echo "LOCKSTEP PROOF FAIL (status $status, see $OUT/sby.log)"
exit 1
