#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
HERE=tests/scan_flush
TOP_NETLIST=${TOP_NETLIST:-build/caf_top/6_final.v}
PART_NETLIST=${PART_NETLIST:-build/caf_part/6_final.v}
OUT=${SCAN_FLUSH_DIR:-build/scan_flush}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY=$KIT/sg13g2_sram/lib

fail() {
  echo "SCAN_FLUSH FAIL: $*"
  exit 1
}

for tool in python3 yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$TOP_NETLIST" "$PART_NETLIST" "$LIBERTY"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf $OUT
mkdir -p $OUT
START=$(date +%s)

# TRACE
# Each chain is followed from scan_in to scan_out through buffers,
# inverters and the partition ports, which gives its length and polarity.
# A cut chain is reported here and again as a failure of the check.
TRACED=0
timeout 120 python3 $HERE/chains.py trace --liberty $LIBERTY --top caf_top \
  --output $OUT/chains.txt --unknown $OUT/macros.txt \
  "$TOP_NETLIST" "$PART_NETLIST" || TRACED=$?
[ -s $OUT/chains.txt ] || fail "no chain was traced"

# CELL MODELS
# Standard cells come from the Liberty, whose statetable clock gate has a
# model of its own. The SRAMs are black boxes, since no chain passes them.
TMPDIR=/tmp timeout 120 yosys -q -l $OUT/cells.log \
  -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $OUT/cells.v" ||
  fail "no cell models from $LIBERTY"
MACROS=""
for macro in $(cat $OUT/macros.txt); do
  view=$(ls $SRAM_LIBERTY/${macro}_typ_*.lib 2> /dev/null | head -1)
  [ -n "$view" ] || fail "no model for $macro"
  MACROS="$MACROS read_liberty -lib $view;"
done
TMPDIR=/tmp timeout 120 yosys -q -l $OUT/macros.log -p "$MACROS write_verilog -blackboxes $OUT/macros.v" ||
  fail "no black boxes for the macros"

# SIMULATION
timeout 900 verilator --binary --timing -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --top-module scan_flush_tb -Mdir $OUT/obj -o scan_flush \
  $HERE/scan_flush_tb.sv $HERE/clock_gate.v $OUT/cells.v $OUT/macros.v \
  "$TOP_NETLIST" "$PART_NETLIST" > $OUT/verilator.log 2>&1 ||
  { tail -20 $OUT/verilator.log; fail "Verilator build failed or timed out"; }

# Verilator has no X, so the registers start from random states, in two runs
# with different seeds. A scan output that still depends on the power-up
# state after the fill then shows up as a mismatch against the pattern.
python3 $HERE/chains.py stimulus --chains $OUT/chains.txt --output $OUT/stimulus.txt ||
  fail "no stimulus"
for seed in 1 2; do
  timeout 300 $OUT/obj/scan_flush +stimulus=$OUT/stimulus.txt +response=$OUT/response_$seed.txt \
    +verilator+rand+reset+2 +verilator+seed+$seed > $OUT/sim_$seed.log 2>&1 ||
    { cat $OUT/sim_$seed.log; fail "simulation with seed $seed failed or timed out"; }
done

# CHECK
CHECKED=0
python3 $HERE/chains.py check --chains $OUT/chains.txt --stimulus $OUT/stimulus.txt \
  $OUT/response_1.txt $OUT/response_2.txt | tee $OUT/check.log || CHECKED=$?
echo "scan flush took $(($(date +%s) - START)) s"
[ $TRACED -eq 0 ] && [ $CHECKED -eq 0 ]
