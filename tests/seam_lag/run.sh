#!/bin/bash
# Probe of the line handshake (outside CI and make signoff): a copy of scl_seam.v with
# seam_lag.v inserted before endmodule counts, at each line start, the cycles in which the
# right pipe was ready and the left pipe was not, and the bench runs every test with seeds
# 1..SEEDS. It prints each lag seen and the largest, and fails when the copy does not build or
# a run does not end in BENCH PASS. The bench takes about 30 minutes to compile.
# Usage: run.sh OUT [SEEDS]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
SEEDS=${2:-30}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CPUS=${CHECK_CPUS:-0-3}

rm -rf "$OUT"
mkdir -p "$OUT/rtl"
cp "$ROOT"/rtl/*.v "$OUT/rtl/"
python3 - "$OUT/rtl/scl_seam.v" "$ROOT/tests/seam_lag/seam_lag.v" <<'PY' || { echo "SEAM LAG FAIL: probe not inserted"; exit 1; }
import sys
path, probe = sys.argv[1], open(sys.argv[2]).read()
text = open(path).read()
if text.count("endmodule") != 1:
    sys.exit(1)
open(path, "w").write(text.replace("endmodule", probe + "\nendmodule"))
PY

taskset -c "$CPUS" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module pawpaw_scl_tb \
  --Mdir "$OUT/obj" -o bench -I"$ROOT/tb" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$OUT"/rtl/*.v "$ROOT/tb/pawpaw_scl_ref_pkg.sv" "$ROOT/tb/pawpaw_scl_tb.sv" > "$OUT/build.log" 2>&1 \
  || { grep -E "%Error" "$OUT/build.log" | head; echo "SEAM LAG FAIL: build (see $OUT/build.log)"; exit 1; }

runs=0
failed=0
for test in workload downscale stalls seam frames edges resets apb_resets marks registers mixed; do
  for seed in $(seq 1 "$SEEDS"); do
    log="$OUT/$test.$seed.log"
    (cd "$ROOT" && timeout 120 "$OUT/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 \
      +test=$test +seed=$seed +period_ns=8.47 > "$log" 2>&1)
    runs=$((runs + 1))
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
      echo "run $test seed $seed did not pass ($log)"
      failed=$((failed + 1))
    fi
    grep "^SEAM LAG" "$log" | sed "s/^/$test seed $seed: /"
  done
done

lags=$(cat "$OUT"/*.log | grep -c "^SEAM LAG")
largest=$(cat "$OUT"/*.log | grep "^SEAM LAG" | awk '{print $3}' | sort -n | tail -1)
echo "SEAM LAG: $runs runs, $failed not passing, $lags line starts with the left pipe later, largest ${largest:-0} cycles"
[ "$failed" -eq 0 ]
