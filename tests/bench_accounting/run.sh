#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
EDIT=$2

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

CPUS=${CHECK_CPUS:-0-2}

rm -rf "$OUT"
mkdir -p "$OUT"

# BENCH UNDER TEST
# The case edits one line of a copy of the bench so that the workload run ends with a frame
# accepted and not yet output. The frame accounting must then fail the run.
cp "$ROOT/tb/pawpaw_scl_tb.sv" "$ROOT/tb/pawpaw_scl_ref_pkg.sv" "$OUT/"
sed -i -f "$EDIT" "$OUT/pawpaw_scl_tb.sv"
changed=$(diff "$ROOT/tb/pawpaw_scl_tb.sv" "$OUT/pawpaw_scl_tb.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "ACCOUNTING CASE FAIL: $EDIT changed $changed lines of the bench, 1 expected"
  exit 1
fi

# BUILD
taskset -c "$CPUS" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module pawpaw_scl_tb --Mdir "$OUT/obj" -o bench \
  "$ROOT/tests/scan/sg13g2_slgcp_1.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $(python3 -c "import json; print(' '.join(json.load(open('$ROOT/design.json'))['files']))" | sed "s|rtl/|$ROOT/rtl/|g") \
  "$OUT/pawpaw_scl_ref_pkg.sv" "$OUT/pawpaw_scl_tb.sv" > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error" "$OUT/build.log" | head -20
  echo "ACCOUNTING CASE FAIL (build, see $OUT/build.log)"
  exit 1
fi

# RUN
cd "$ROOT"
taskset -c "$CPUS" timeout 120 "$OUT/obj/bench" +test=workload +period_ns=8.47 > "$OUT/run.log" 2>&1
grep -E "^frames:|BENCH" "$OUT/run.log"
if grep -q "^BENCH ERROR: .* frames accepted and kept" "$OUT/run.log" && grep -q "^BENCH FAIL" "$OUT/run.log" &&
   ! grep -q "^BENCH PASS" "$OUT/run.log"; then
  echo "ACCOUNTING CASE PASS: the run with a frame left open failed on the frame count"
  exit 0
fi
echo "ACCOUNTING CASE FAIL: the frame count did not fail the run (see $OUT/run.log)"
exit 1
