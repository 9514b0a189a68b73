#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
OUT=build/handover
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $OUT

MACROS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 64x64 256x64 256x16 256x32; do
  MACROS="$MACROS $SRAM/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
SOURCES=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# The kit models the clock gate with a UDP latch, which Verilator cannot build.
cat > $OUT/clock_gate_cell.sv <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic open_gate;
  always_latch if (!CLK) open_gate = GATE | SCE;
  assign GCLK = CLK & open_gate;
endmodule
CELL

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module caf_tb --Mdir $OUT/obj -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb -Irtl $MACROS $OUT/clock_gate_cell.sv $SOURCES \
  > $OUT/build.log 2>&1 || { tail -20 $OUT/build.log; exit 1; }

# RUN
status=0
$OUT/obj/Vcaf_tb +test=handover +seed=9 +period_ns=7.5 > $OUT/run.log 2>&1 || status=$?
grep -v '^- ' $OUT/run.log
[ $status -eq 0 ] || { echo "HANDOVER FAIL: bench exited with $status"; exit 1; }
if grep -q "BENCH FAIL" $OUT/run.log; then echo "HANDOVER FAIL: the bench reports a failure"; exit 1; fi
[ "$(grep -v '^- ' $OUT/run.log | tail -n 1)" = "BENCH PASS" ]
