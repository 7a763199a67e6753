#!/bin/bash
# Proof that the sequencer holds each pipe's h_last while the pipe's accumulator is busy
# (stable.sv), for the left and the right pipe, with a cover task that must reach a running line.
# Usage: run.sh OUT [EDIT.sed] [RTL]; a case edits one line of a copy of scl_seam.v, and RTL
# names another source folder (stepping B's patched copy), rtl/ by default.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
EDIT=${2:-}
RTL=${3:-$ROOT/rtl}

rm -rf "$OUT"
mkdir -p "$OUT"

# DESIGN UNDER PROOF
for f in scl_seam.v scl_vacc.v scl_hacc.v; do
  cp "$RTL/$f" "$OUT/$f" || { echo "H_LAST PROOF FAIL: $RTL/$f missing"; exit 1; }
done
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_seam.v"
  changed=$(diff "$RTL/scl_seam.v" "$OUT/scl_seam.v" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "H_LAST PROOF FAIL: $EDIT changed $changed lines of scl_seam, 1 expected"
    exit 1
  fi
  diff "$RTL/scl_seam.v" "$OUT/scl_seam.v" | grep '^[<>]'
fi

cp "$ROOT/tests/hlast_stable/stable.sby" "$ROOT/tests/hlast_stable/stable.sv" "$OUT/"
cd "$OUT"

# The cover task must reach a running line, so that the claim is not empty.
timeout 600 sby -f -d reach stable.sby cover > reach.log 2>&1
reach=$?
if [ $reach -ne 0 ] || ! grep -q "DONE (PASS" reach.log || ! grep -q "reached cover statement" reach.log; then
  echo "H_LAST PROOF FAIL: the cover task did not reach a running line (status $reach, see $OUT/reach.log)"
  exit 1
fi
echo "cover: a running line is reached"

failed=0
for side in left right; do
  timeout 900 sby -f -d "proof_$side" stable.sby "$side" > "$side.log" 2>&1
  status=$?
  grep -E "summary: .*(returned|failed assertion)" "$side.log" | tail -3
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$side.log"; then
    echo "$side pipe: h_last holds while its accumulator is busy"
  else
    echo "$side pipe: not proved (status $status, see $OUT/$side.log)"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "H_LAST PROOF PASS ($RTL)"
  exit 0
fi
echo "H_LAST PROOF FAIL"
exit 1
