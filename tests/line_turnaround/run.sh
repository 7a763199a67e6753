#!/bin/bash
# Probe of the line turnaround (outside CI and make signoff): the latency bench with monitor.sv
# inserted before its main block runs its first case (128x8 to 192x12) and prints the cycle of
# each line event of the left pipe and of the output port, then the gaps between output lines.
# It fails when the copy does not build or the case prints no line event.
# Usage: run.sh OUT
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CPUS=${CHECK_CPUS:-0-3}

rm -rf "$OUT"
mkdir -p "$OUT"
python3 - "$ROOT/tests/latency/latency_tb.sv" "$ROOT/tests/line_turnaround/monitor.sv" "$OUT/latency_tb.sv" <<'PY' || { echo "TURNAROUND FAIL: monitor not inserted"; exit 1; }
import sys
bench, monitor, out = sys.argv[1:]
text = open(bench).read()
main = "  // MAIN\n  initial begin"
first = '    run_case("up_2_3_phase"'
if text.count(main) != 1 or text.count(first) != 1:
    sys.exit(1)
text = text.replace(main, open(monitor).read() + "\n" + main)
text = text.replace(first, '    $display("TURNAROUND END");\n    $finish;\n' + first)
open(out, "w").write(text)
PY

taskset -c "$CPUS" verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module latency_tb --Mdir "$OUT/obj" -o turnaround \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$ROOT"/rtl/*.v "$OUT/latency_tb.sv" > "$OUT/build.log" 2>&1 \
  || { grep -E "%Error" "$OUT/build.log" | head; echo "TURNAROUND FAIL: build (see $OUT/build.log)"; exit 1; }

taskset -c "$CPUS" timeout 300 "$OUT/obj/turnaround" > "$OUT/run.log" 2>&1
grep "^TURN" "$OUT/run.log" > "$OUT/events.log"
if ! grep -q "TURNAROUND END" "$OUT/run.log" || ! grep -q "line_done" "$OUT/events.log"; then
  echo "TURNAROUND FAIL: no line event (see $OUT/run.log)"
  exit 1
fi
# Each line after the first: cycles from the previous line's last decision to each event.
awk '$3 == "line_done" { e = $2; next }
     e && $3 == "start_now" { s = $2 - e }
     e && $3 == "first" && $4 == "emit" { f = $2 - e }
     $3 == "port" && $4 == "eol" { eol = $2 }
     $3 == "port" && $4 == "first" && eol { printf "line_done+%d start_now, +%d first emit, port gap %d\n", s, f, $2 - eol - 1 }' \
  "$OUT/events.log" | sort | uniq -c
