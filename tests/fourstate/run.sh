#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/checks/fourstate}
RTL=${2:-$ROOT/rtl}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CPUS=${CHECK_CPUS:-0-3}

mkdir -p "$OUT"
echo "rtl $RTL"
if ! compgen -G "$RTL/*.v" > /dev/null; then
  echo "FOURSTATE FAIL (no Verilog file in $RTL)"
  exit 1
fi
rm -f "$OUT/fourstate.log"

# CLOCK GATE CELL
# Icarus rejects the ifnone edge paths of other cells in the kit's library file, so only
# the clock gate is taken from it. Its latch is the kit's own primitive.
{
  echo '`timescale 1ns/10ps'
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$CELLS/sg13g2_stdcell.v"
} > "$OUT/sg13g2_slgcp_1.v"
if ! grep -q "^endmodule" "$OUT/sg13g2_slgcp_1.v"; then
  echo "FOURSTATE FAIL (sg13g2_slgcp_1 not found in $CELLS/sg13g2_stdcell.v)"
  exit 1
fi

# BUILD
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$OUT/fourstate.vvp" \
  "$ROOT/tests/fourstate/fourstate_tb.sv" "$RTL"/*.v \
  "$OUT/sg13g2_slgcp_1.v" "$CELLS/sg13g2_udp.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "warning" "$OUT/build.log" | head -20
  echo "FOURSTATE FAIL (build, see $OUT/build.log)"
  exit 1
fi

# RUN
taskset -c "$CPUS" timeout 300 vvp -n "$OUT/fourstate.vvp" 2>&1 | tee "$OUT/fourstate.log"
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$OUT/fourstate.log"; then
  grep -q "FOURSTATE FAIL" "$OUT/fourstate.log" || echo "FOURSTATE FAIL (simulator exit $status)"
  exit 1
fi
