#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
OUT=build/reset_x
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $OUT

MACROS=""
for size in 64x64 256x64 256x16 256x32; do
  MACROS="$MACROS $SRAM/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
RTL="rtl/caf_pkg.sv rtl/caf_coef_pkg.sv $(ls rtl/*.sv | grep -v -e '/caf_pkg.sv' -e '/caf_coef_pkg.sv' | tr '\n' ' ')"

# ELABORATION
# Icarus 13 cannot read the FFT's array-slice ports or a member select on an
# unpacked struct array, so the RTL is elaborated by yosys and written back as
# plain Verilog. Macros and the clock-gate cell stay instances.
cat > $OUT/cell_ports.v <<'CELL'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
endmodule
CELL
cat > $OUT/elaborate.ys <<YS
read_verilog -lib -DFUNCTIONAL $MACROS
read_verilog -lib $OUT/cell_ports.v
read_slang --top caf_top $RTL
hierarchy -top caf_top
proc
bwmuxmap
opt_clean
write_verilog -noattr -selected $OUT/caf_top.v
YS
TMPDIR=/tmp yosys -q -l $OUT/yosys.log -s $OUT/elaborate.ys

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -o $OUT/reset_x.vvp -s reset_x_tb \
  tests/reset_x/reset_x_tb.sv $OUT/caf_top.v \
  $MACROS $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v 2> $OUT/iverilog.log || { cat $OUT/iverilog.log; exit 1; }
vvp -n $OUT/reset_x.vvp | tee $OUT/vvp.log
grep -q "^RESET_X PASS" $OUT/vvp.log
! grep -q "RESET_X FAIL" $OUT/vvp.log
