#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
CASE=$2
FAILING=$3
SOURCE=${STEPB_SOURCE:-$ROOT/build/stepb/src}
JOBS=${UNDERRUN_JOBS:-2}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# BROKEN COPY
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r "$SOURCE/rtl" "$SOURCE/tb" "$OUT/"
if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
    -d "$OUT" -i "$ROOT/tests/cases/eco/$CASE.patch"; then
  echo "UNDERRUN FAIL ($CASE does not apply to $SOURCE)"
  exit 1
fi

# BUILD
# The bench's largest file takes many minutes at -O1, and the run lasts seconds, so the C++ is
# compiled without optimization.
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module pawpaw_scl_tb --prefix Vbench -o bench --Mdir "$OUT/obj" \
  --output-groups 4 --output-split-cfuncs 1000 -I"$OUT/tb" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$OUT"/rtl/*.v "$OUT/tb/pawpaw_scl_ref_pkg.sv" "$OUT/tb/pawpaw_scl_tb.sv" > "$OUT/build.log" 2>&1 &&
  make -s -C "$OUT/obj" -f Vbench.mk -j "$JOBS" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error|error:" "$OUT/build.log" | head -20
  echo "UNDERRUN FAIL ($CASE: bench build, see $OUT/build.log)"
  exit 1
fi

# RUN
timeout 600 "$OUT/obj/bench" +test=registers +seed=10 +then=underrun +period_ns=8.47 > "$OUT/run.log" 2>&1
grep -E "^underrun \(|BENCH (ERROR|PASS|FAIL)" "$OUT/run.log"

# VERDICT
# Each named test must fail on the flag, not on its own schedule, and the other tests of (a) to
# (e) must pass and print their line.
status=0
if ! grep -q "^BENCH FAIL" "$OUT/run.log"; then
  echo "UNDERRUN FAIL ($CASE: the run did not fail)"
  status=1
fi
for test in a b c d e; do
  if ! grep -q "^underrun ($test) " "$OUT/run.log"; then
    echo "UNDERRUN FAIL ($CASE: test ($test) did not finish)"
    status=1
  elif [[ " $FAILING " == *" $test "* ]]; then
    grep -v "bench schedule" "$OUT/run.log" | grep -q "^BENCH ERROR.*: ($test) " ||
      { echo "UNDERRUN FAIL ($CASE: test ($test) passed)"; status=1; }
  else
    ! grep -q "^BENCH ERROR.*: ($test) " "$OUT/run.log" || { echo "UNDERRUN FAIL ($CASE: test ($test) failed)"; status=1; }
  fi
done
[ $status -eq 0 ] && echo "UNDERRUN PASS ($CASE fails tests $FAILING and only those of (a) to (e))"
exit $status
