#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/checks/latency}
RTL=${2:-$ROOT/rtl}
shift $(( $# < 2 ? $# : 2 ))

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CPUS=${CHECK_CPUS:-0-3}

mkdir -p "$OUT"
echo "rtl $RTL"
if ! compgen -G "$RTL/*.v" > /dev/null; then
  echo "LATENCY FAIL (no Verilog file in $RTL)"
  exit 1
fi
rm -f "$OUT/latency.log"

# BUILD
taskset -c "$CPUS" verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module latency_tb --Mdir "$OUT/obj" -o latency \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$RTL"/*.v "$ROOT/tests/latency/latency_tb.sv" > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error" "$OUT/build.log" | head -20
  echo "LATENCY FAIL (build, see $OUT/build.log)"
  exit 1
fi

# RUN
taskset -c "$CPUS" timeout 300 "$OUT/obj/latency" "$@" 2>&1 | tee "$OUT/latency.log"
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ] || ! grep -q "^LATENCY PASS" "$OUT/latency.log"; then
  grep -q "LATENCY FAIL" "$OUT/latency.log" || echo "LATENCY FAIL (simulator exit $status)"
  exit 1
fi
