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
# A case edits a copy of the vertical filter, and the edit must change exactly one line. The
# property builds the read gate's enable as scl_pipe does, so that line must still be there.
cp "$RTL/scl_vfilt.v" "$RTL/scl_clk_gate.v" "$OUT/"
if [ -n "$EDIT" ]; then
  sed -i -f "$EDIT" "$OUT/scl_vfilt.v"
  changed=$(diff "$RTL/scl_vfilt.v" "$OUT/scl_vfilt.v" | grep -c '^[<>]')
  if [ "$changed" -lt 1 ] || [ "$changed" -gt 2 ]; then
    echo "RESET PROOF FAIL: $EDIT changed $changed diff lines of scl_vfilt, one line expected"
    exit 1
  fi
  diff "$RTL/scl_vfilt.v" "$OUT/scl_vfilt.v" | grep '^[<>]'
fi
if ! grep -q "^  assign read_gate_enable = datapath_enable | ~rst_n;$" "$RTL/scl_pipe.v"; then
  echo "RESET PROOF FAIL: scl_pipe no longer opens the read gate with datapath_enable | ~rst_n"
  exit 1
fi

# PROOF
cp "$ROOT/tests/valid_reset/invariant.sby" "$ROOT/tests/valid_reset/invariant.sv" \
   "$ROOT/tests/valid_reset/clock_gate_cell.v" "$OUT/"
cd "$OUT"
timeout 600 sby -f -d proof invariant.sby > sby.log 2>&1
status=$?
grep -E "summary|Assert failed|counterexample" sby.log | tail -6
if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
  echo "RESET PROOF PASS: out of reset valid_transport equals the same register without its reset"
  exit 0
fi
echo "RESET PROOF FAIL (status $status, see $OUT/sby.log)"
exit 1
