#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
HERE=tests/survivors
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
START=$SECONDS

die() {
  echo "SURVIVORS FAIL: $*"
  exit 1
}

# START VALUES
# Sign-off starts its mutant runs from all ones, which reaches registers
# without reset that an all-zero start leaves alone.
case ${SURVIVOR_START:-zeros} in
  zeros) OUT=build/survivors; RESET_VALUE=0 ;;
  ones) OUT=build/survivors_ones; RESET_VALUE=1 ;;
  *) die "SURVIVOR_START must be zeros or ones, not ${SURVIVOR_START}" ;;
esac

# MUTATIONS
declare -A CHANGE=(
  [4]="rtl/part_sequencer.sv:93: u_part1.u_history.run stuck at 1"
  [11]="rtl/caf_pkg.sv:48: u_part3.u_sorter.list_data[227] stuck at 0 in 'a.power != b.power' (above_q[5])"
  [18]="rtl/top_cross_hclk.sv:102: '~done_acknowledge' stuck at 1 in the logic of u_cross_hclk.started"
  [23]="rtl/caf_sram_64x64.sv:15: u_filter.u_history.write stuck at 0 in '~write'"
  [30]="rtl/top_capture.sv:15: u_capture.pair_valid is never reset"
  [control]="rtl/part_merge.sv:68: u_part1.u_merge.own_ready inverted in 'own_ready <= 1'b1;'"
  [a_writes_reset]="rtl/part_write_buffer.sv:32: u_a_writes.count is never reset, in every partition (caf_part --seed 1, control 112)"
  [b_writes_meet]="rtl/part_write_buffer.sv:44: u_b_writes.pop stuck at 0 in '!pop', in the logic of u_b_writes.count, in every partition (caf_part --seed 2, control 100)"
  [merge_shift]="rtl/part_merge.sv:108: u_merge.upstream_shift stuck at 1 as the condition of the upstream_valid shift, in every partition (caf_part --seed 2, control 101)"
  [fft_hold_last]="rtl/top_fft.sv:226: the value after 'end else if (group_ready) begin' inverted, in the logic of u_fft.hold_last (caf_top --seed 2, control 103)"
  [power_sorted]="rtl/part_power.sv:125: u_power.hold_last stuck at 1 in 'hold_last && hold_enabled', in the logic of u_power.cell_sorted, in every partition (caf_part --seed 1, mutant 16)"
  [hold_real_top]="rtl/part_power.sv:95: u_power.cluster_done stuck at 1 as the condition of 'if (cluster_done) begin', in the logic of u_power.hold_real (the top lane's real part), in every partition (caf_part --seed 1, control 108)"
  [pass_last_load]="rtl/part_sequencer.sv:141: the case match for 'if (trigger) begin' stuck at 1, in the logic of u_sequencer.pass_last, in every partition (caf_part --seed 1, control 92)"
  [pass_lag_load]="rtl/part_sequencer.sv:190: 'state == IDLE' stuck at 1, in the logic of u_sequencer.pass_lag_start and the other loads under that condition, in every partition (caf_part --seed 2, control 105)"
  [merge_collect]="rtl/part_merge.sv:57: '!active' stuck at 1, in the logic of u_part1.u_merge.collect (caf_top --seed 1, mutant 19)"
  [core_reset_select]="rtl/caf_top.sv:63: test_mode inverted as the condition of 'test_mode ? rst_n : core_release', in the logic of core_rst_n and every unit on it (caf_top --seed 1, mutant 23)"
  [core_clear_test]="rtl/caf_reset_sync.sv:28: u_cross_clk.u_clear.test_mode stuck at 0 in 'test_mode | ~remote_held2', in the logic of u_cross_clk.u_clear.clear_n (caf_top --seed 1, mutant 27)"
  [hold_final_load]="rtl/part_power.sv:95: u_part3.u_power.cluster_done inverted as the condition of 'if (cluster_done) begin', in the logic of u_part3.u_power.hold_final (caf_top --seed 1, control 90)"
  [core_reset_test]="rtl/caf_top.sv:63: rst_n stuck at 1 in 'test_mode ? rst_n : core_release', in the logic of core_rst_n (caf_top --seed 1, control 91)"
  [power_data_load]="rtl/part_power.sv:205: u_part0.u_power.cell_valid[3] stuck at 1 as the condition of the data_q load (caf_top --seed 1, control 96)"
  [done_sync_reset]="rtl/caf_sync.sv:13: u_cross_hclk.u_done_sync.q is never reset (caf_top --seed 2, mutant 1)"
  [a_writes_slot]="rtl/part_write_buffer.sv:25: u_part0.u_a_writes.slot[46] (slot 1, bit 22) stuck at 0 for every reader (caf_top --seed 2, mutant 6)"
  [requant_valid_reset]="rtl/top_requant.sv:24: u_requant.q_valid is never reset (caf_top --seed 2, mutant 17)"
  [filter_read_enable]="rtl/caf_sram_64x64.sv:15: '~write' stuck at 1, in the logic of u_filter.u_history.read_data (caf_top --seed 2, mutant 32)"
  [history_read_enable]="rtl/caf_sram_256x64.sv:20: u_part3.u_history.u_memory.write stuck at 0 in '~write', in the logic of u_part3.u_history.u_memory.read_data (caf_top --seed 1, mutant 28)"
  [b_writes_full]="rtl/part_write_buffer.sv:20: 'count != 3'd4' stuck at 1, in the logic of u_part3.u_b_writes.accept (caf_top --seed 2, control 95)"
  [sequencer_cycle_reset]="rtl/part_sequencer.sv:125: u_part2.u_sequencer.cycle is never reset (caf_top --seed 2, control 100)"
  [list_final_high]="rtl/part_power.sv:222: u_part2.u_power.list_final stuck at 1 (caf_top --seed 2, control 101)"
  [history_word_load]="rtl/part_history.sv:99: 'kind_word == KIND_ADVANCE' stuck at 1 as the condition of the advance, in the logic of u_part3.u_history.word1 (caf_top --seed 2, control 109)"
  [merge_lag_tie]="rtl/caf_pkg.sv:51: 'a.lag < b.lag' stuck at 1 in ranks_above, in the logic of u_part3.u_merge.own_above (caf_top --seed 3, mutant 1)"
  [core_clear_remote]="rtl/caf_reset_sync.sv:28: 'test_mode | ~remote_held2' stuck at 1, in the logic of u_cross_clk.u_clear.clear_n (caf_top --seed 3, mutant 13)"
  [a_buffer_enable]="rtl/part_a_buffer.sv:30: u_part2.u_a_buffer.read stuck at 1 in 'read || buffer_ready', in the logic of u_part2.u_a_buffer.enable_q (caf_top --seed 3, mutant 17)"
  [window_end_armed]="rtl/top_window.sv:80: bit 0 of the value after 'end else if (frame_done) begin' stuck at 1, in the logic of u_window.state (caf_top --seed 3, mutant 18)"
  [done_acknowledge_reset]="rtl/top_cross_hclk.sv:77: u_cross_hclk.done_acknowledge is never reset (caf_top --seed 3, mutant 22)"
  [dealer_bank_load]="rtl/top_dealer.sv:75: u_dealer.g_part[3].beat stuck at 1 as the condition of 'if (beat) begin', in the logic of u_dealer.sb_bank (caf_top --seed 3, control 103)"
)

[ $# -gt 0 ] || set -- 4 11 18 23 30
for name in "$@"; do
  [ -n "${CHANGE[$name]:-}" ] || die "no mutation named $name"
  [ -f $HERE/mutations/$name.diff ] || [ -f $HERE/mutations/$name.svh ] || die "no definition for mutation $name"
done
for tool in verilator patch python3 timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done

# SOURCES
design() {
  python3 -c "import json; design = json.load(open('design.json')); print($1)"
}
DESIGN_FILES=$(design "' '.join(design['files'])") || die "design.json gives no design files"
BENCH_FILES=$(design "' '.join(design['bench']['files'])") || die "design.json gives no bench files"
PERIOD_NS=$(design "design['clocks'][0]['period_ns']") || die "design.json gives no clock period"
RUNS=$(design "'\\n'.join(design['bench']['plusargs'])") || die "design.json gives no bench runs"
mapfile -t PLUSARGS <<< "$RUNS"
[ -n "$DESIGN_FILES" ] && [ -n "$RUNS" ] || die "design.json names no design files or no bench runs"

MACROS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 64x64 256x64 256x16 256x32; do
  MACROS="$MACROS $SRAM/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done

rm -rf $OUT
mkdir -p $OUT

# The kit models the clock gate with a UDP latch, which Verilator cannot build.
cat > $OUT/clock_gate_cell.sv <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic open_gate;
  always_latch if (!CLK) open_gate = GATE | SCE;
  assign GCLK = CLK & open_gate;
endmodule
CELL

# PATCHED COPIES
# Every build reads its own copy of the design files. A patch must apply
# without fuzz and must change every file that it names.
BUILDS=(reference "$@")
for name in "${BUILDS[@]}"; do
  mkdir -p $OUT/$name/runs
  cp --parents $DESIGN_FILES $OUT/$name/
  : > $OUT/$name/mutation.svh
  if [ -f $HERE/mutations/$name.diff ]; then
    patch -p1 -F0 --forward --batch --no-backup-if-mismatch -s -d $OUT/$name < $HERE/mutations/$name.diff \
      > $OUT/$name/patch.log 2>&1 || { cat $OUT/$name/patch.log; die "mutation $name does not apply"; }
    patched=$(sed -n 's|^+++ b/||p' $HERE/mutations/$name.diff)
    [ -n "$patched" ] || die "mutation $name names no file"
    for file in $patched; do
      ! cmp -s $file $OUT/$name/$file || die "mutation $name leaves $file unchanged"
    done
  elif [ -f $HERE/mutations/$name.svh ]; then
    [ -s $HERE/mutations/$name.svh ] || die "mutation $name is empty"
    cp $HERE/mutations/$name.svh $OUT/$name/mutation.svh
  fi
done

# SURVIVOR_JOBS jobs at a time, each on one thread.
JOBS=${SURVIVOR_JOBS:-2}
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge $JOBS ]; do
    wait -n || true
  done
}
trap 'kill $(jobs -rp) 2> /dev/null || true' EXIT

# BUILD
build() {
  local dir=$OUT/$1
  local sources=""
  local status=0
  for file in $DESIGN_FILES; do
    sources="$sources $dir/$file"
  done
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module trace_tb --Mdir $dir/obj -j 1 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb -I$dir/rtl -I$dir -I$HERE $MACROS $OUT/clock_gate_cell.sv $sources \
    $BENCH_FILES $HERE/trace_tb.sv > $dir/build.log 2>&1 || status=$?
  echo $status > $dir/build.status
}

for name in "${BUILDS[@]}"; do
  throttle
  build $name &
done
wait
for name in "${BUILDS[@]}"; do
  if [ "$(cat $OUT/$name/build.status)" != 0 ] || [ ! -x $OUT/$name/obj/Vtrace_tb ]; then
    tail -20 $OUT/$name/build.log
    die "build $name failed"
  fi
done

# RUN
# A run is named after its plusargs, as sign-off names it. Verilator's own
# seed and reset values are pinned so that two builds see the same inputs.
run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

run_bench() {
  local dir=$OUT/$1
  local run=$2
  local status=0
  timeout 600 $dir/obj/Vtrace_tb +verilator+seed+1 +verilator+rand+reset+$RESET_VALUE +trace=$dir/runs/$run $3 \
    +period_ns=$PERIOD_NS > $dir/runs/$run.log 2>&1 || status=$?
  echo $status > $dir/runs/$run.status
}

for name in "${BUILDS[@]}"; do
  for plusargs in "${PLUSARGS[@]}"; do
    throttle
    run_bench $name "$(run_name "$plusargs")" "$plusargs" &
  done
done
wait

# VERDICT
run_problem() {
  local base=$OUT/$1/runs/$2
  local domain
  [ "$(cat $base.status)" = 0 ] || { echo "exit status $(cat $base.status)"; return; }
  ! grep -q -e "BENCH FAIL" -e "MUTATION FAIL" -e "%Error" $base.log || { echo "$(grep -m1 -e FAIL -e %Error $base.log)"; return; }
  [ "$(grep -v '^- ' $base.log | tail -n 1)" = "BENCH PASS" ] || { echo "no BENCH PASS at the end"; return; }
  for domain in clk hclk; do
    [ -f $base.$domain ] && [ "$(wc -l < $base.$domain)" -ge 2 ] || { echo "$domain trace is empty"; return; }
    tail -n 1 $base.$domain | grep -q -E '^[0-9]+ end$' || { echo "$domain trace has no end line"; return; }
  done
}

# Prints the cycle and phase at which two traces first part, from the first
# line that differs: the earlier of its two positions.
first_difference() {
  python3 - "$1" "$2" <<'PY'
import sys

reference, mutant = (open(path).read().splitlines() for path in sys.argv[1:3])
phases = {"rise": 0, "fall": 1, "end": 2}


def position(line):
    fields = line.split()
    return int(fields[0]), phases[fields[1]]


for index in range(max(len(reference), len(mutant))):
    ours = reference[index] if index < len(reference) else None
    theirs = mutant[index] if index < len(mutant) else None
    if ours != theirs:
        cycle, phase = min(position(line) for line in (ours, theirs) if line is not None)
        print(f"cycle {cycle} ({list(phases)[phase]})")
        break
PY
}

reference_ok=1
for plusargs in "${PLUSARGS[@]}"; do
  run=$(run_name "$plusargs")
  problem=$(run_problem reference $run)
  if [ -n "$problem" ]; then
    echo "unmutated design, run $run: $problem"
    reference_ok=0
  fi
done

verdict=PASS
for name in "$@"; do
  result=PASS
  detail="${#PLUSARGS[@]} runs, clk and hclk traces equal to the unmutated design's"
  [ $reference_ok = 1 ] || { result=FAIL; detail="the unmutated design fails a run"; }
  for plusargs in "${PLUSARGS[@]}"; do
    [ $result = PASS ] || break
    run=$(run_name "$plusargs")
    findings=""
    for domain in clk hclk; do
      reference_trace=$OUT/reference/runs/$run.$domain
      mutant_trace=$OUT/$name/runs/$run.$domain
      if [ -f $reference_trace ] && [ -f $mutant_trace ] && ! cmp -s $reference_trace $mutant_trace; then
        where=$(first_difference $reference_trace $mutant_trace) || die "cannot compare $mutant_trace"
        findings="$findings, $domain trace differs first at ${where:-an unparsed line}"
      fi
    done
    problem=$(run_problem $name $run)
    [ -z "$problem" ] || findings="$findings, $problem"
    if [ -n "$findings" ]; then
      result=FAIL
      detail="run $run: ${findings#, }"
    fi
  done

  # Reach, from the unmutated design's runs
  reached_runs=0
  reached_cycles=0
  for plusargs in "${PLUSARGS[@]}"; do
    reach_file=$OUT/reference/runs/$(run_name "$plusargs").reach
    count=$(awk -v name=$name '$1 == name { print $2 }' $reach_file 2> /dev/null || true)
    [[ "$count" =~ ^[0-9]+$ ]] || die "no reach count for $name in $reach_file"
    [ $count = 0 ] || reached_runs=$((reached_runs + 1))
    reached_cycles=$((reached_cycles + count))
  done
  if [ $reached_runs = 0 ] && [ $result = PASS ]; then
    result=FAIL
    detail="no run reaches the mutation, so equal traces show nothing"
  fi
  [ $result = PASS ] || verdict=FAIL
  echo "SURVIVOR $name $result: $detail; reached in $reached_runs of ${#PLUSARGS[@]} runs, $reached_cycles cycles [${CHANGE[$name]}]"
done

echo "runs from all ${SURVIVOR_START:-zeros}, wall time $((SECONDS - START)) s"
echo "SURVIVORS $verdict"
[ $verdict = PASS ]
