// REACH OF EACH MUTATION
// Counted in every build, and read from the unmutated one: the cycles in
// which the mutated operator or signal would give another value than the
// design's. Equal traces only count for a mutation that some run reaches.
int reach_4;
int reach_11;
int reach_18;
int reach_23;
int reach_30;
int reach_control;
int reach_a_writes_reset;
int reach_b_writes_meet;
int reach_merge_shift;
int reach_fft_hold_last;
int reach_power_sorted;
int reach_hold_real_top;
int reach_pass_last_load;
int reach_pass_lag_load;

initial begin
  reach_4 = 0;
  reach_11 = 0;
  reach_18 = 0;
  reach_23 = 0;
  reach_30 = 0;
  reach_control = 0;
  reach_a_writes_reset = 0;
  reach_b_writes_meet = 0;
  reach_merge_shift = 0;
  reach_fft_hold_last = 0;
  reach_power_sorted = 0;
  reach_hold_real_top = 0;
  reach_pass_last_load = 0;
  reach_pass_lag_load = 0;
end

// Power inequality of u_part3's tie test against list entry 5, as written
// and with bit 7 of the list entry's power held at 0. It counts where an
// insertion uses the compare and the valid bits agree.
caf_pkg::entry_t sorter_entry;
caf_pkg::entry_t sorter_list_5;
logic            power_differs;
logic            power_differs_cut;

assign sorter_entry = bench.dut.u_part3.u_sorter.entry;
assign sorter_list_5 = {bench.dut.u_part3.u_sorter.list_valid[5], bench.dut.u_part3.u_sorter.list_data[5]};
assign power_differs = sorter_entry.power != sorter_list_5.power;
assign power_differs_cut = sorter_entry.power != {sorter_list_5.power[31:8], 1'b0, sorter_list_5.power[6:0]};

always @(posedge bench.clk) begin
  if (bench.dut.u_part1.run === 1'b0) reach_4++;
  if (bench.dut.u_part3.u_sorter.insert === 1'b1 && bench.dut.u_part3.u_sorter.restart === 1'b0
      && sorter_entry.valid === sorter_list_5.valid && power_differs !== power_differs_cut) reach_11++;
  if (bench.dut.u_filter.u_history.enable === 1'b1 && bench.dut.u_filter.u_history.write === 1'b1) reach_23++;
  if (bench.dut.u_capture.rst_n === 1'b0 && bench.dut.u_capture.s_axis_tvalid === 1'b1) reach_30++;
  if (bench.dut.u_part1.u_merge.rst_n === 1'b1 && bench.dut.u_part1.u_merge.list_done === 1'b1) reach_control++;
end

// Without its reset, pair_valid also keeps a 1 that rst_n would clear.
always @(negedge bench.dut.u_capture.rst_n) begin
  if (bench.dut.u_capture.pair_valid === 1'b1) reach_30++;
end

// The mutated condition of the branch that clears started, where the start
// branch ahead of it does not act.
always @(posedge bench.hclk) begin
  if (bench.dut.u_cross_hclk.clear_n === 1'b1
      && !(bench.dut.u_cross_hclk.start_request === 1'b1 && bench.dut.u_cross_hclk.acknowledge_seen === 1'b1)
      && bench.dut.u_cross_hclk.done_seen === 1'b1 && bench.dut.u_cross_hclk.done_acknowledge === 1'b1) reach_18++;
end

// REVIEW-DRAW SURVIVORS, in every partition
// a_writes_reset: rst_n falls while an A write buffer holds a sample, which
// the design clears and the mutation drains in reset.
// b_writes_meet: a push meets a pop in a B write buffer.
// merge_shift: the upstream validity register is clocked without a shift,
// and a shift in of 0 would change it.
// power_sorted: a cell starts from a hold of a segment other than the last,
// of an enabled subband.
// hold_real_top: the top lane's held real part differs from its sum outside
// a cluster's end, where the mutation loads it.
// pass_last_load and pass_lag_load: a trigger outside IDLE.
`define REACH_PART(P) \
always @(negedge bench.dut.P.rst_n) begin \
  if (bench.dut.P.u_a_writes.count !== 3'd0) reach_a_writes_reset++; \
end \
always @(posedge bench.clk) begin \
  if (bench.dut.P.rst_n === 1'b1 && bench.dut.P.u_b_writes.accept === 1'b1 \
      && bench.dut.P.u_b_writes.pop === 1'b1) reach_b_writes_meet++; \
  if (bench.dut.P.u_merge.rst_n === 1'b1 && (bench.dut.P.u_merge.link_valid || bench.dut.P.u_merge.active) === 1'b1 \
      && !(bench.dut.P.u_merge.active === 1'b1 && bench.dut.P.u_merge.beat == 3'd7) \
      && bench.dut.P.u_merge.upstream_shift === 1'b0 \
      && {1'b0, bench.dut.P.u_merge.upstream_valid[7:1]} !== bench.dut.P.u_merge.upstream_valid) reach_merge_shift++; \
  if (bench.dut.P.u_power.cell_start === 1'b1 && bench.dut.P.u_power.hold_last === 1'b0 \
      && bench.dut.P.u_power.hold_enabled === 1'b1) reach_power_sorted++; \
  if (bench.dut.P.u_power.cluster_done === 1'b0 \
      && bench.dut.P.u_power.sum_real[caf_pkg::LANES - 1] !== bench.dut.P.u_power.hold_real[caf_pkg::LANES - 1]) \
    reach_hold_real_top++; \
  if (bench.dut.P.u_sequencer.rst_n === 1'b1 && bench.dut.P.u_sequencer.trigger === 1'b1 \
      && bench.dut.P.u_sequencer.state !== 2'd0) begin \
    reach_pass_last_load++; \
    reach_pass_lag_load++; \
  end \
end
`REACH_PART(u_part0)
`REACH_PART(u_part1)
`REACH_PART(u_part2)
`REACH_PART(u_part3)
`undef REACH_PART

// fft_hold_last: the serializer runs on a held hold_last, which the mutation
// inverts in every such cycle.
always @(posedge bench.clk) begin
  if (bench.dut.u_fft.rst_n === 1'b1 && bench.dut.u_fft.serial_active === 1'b1
      && bench.dut.u_fft.group_ready === 1'b0) reach_fft_hold_last++;
end

final begin
  int reach_file;
  string prefix;
  if (!$value$plusargs("trace=%s", prefix)) $fatal(1, "no +trace=PREFIX given");
  reach_file = $fopen({prefix, ".reach"}, "w");
  if (reach_file == 0) $fatal(1, "cannot open the reach file %s.reach", prefix);
  $fdisplay(reach_file, "4 %0d", reach_4);
  $fdisplay(reach_file, "11 %0d", reach_11);
  $fdisplay(reach_file, "18 %0d", reach_18);
  $fdisplay(reach_file, "23 %0d", reach_23);
  $fdisplay(reach_file, "30 %0d", reach_30);
  $fdisplay(reach_file, "control %0d", reach_control);
  $fdisplay(reach_file, "a_writes_reset %0d", reach_a_writes_reset);
  $fdisplay(reach_file, "b_writes_meet %0d", reach_b_writes_meet);
  $fdisplay(reach_file, "merge_shift %0d", reach_merge_shift);
  $fdisplay(reach_file, "fft_hold_last %0d", reach_fft_hold_last);
  $fdisplay(reach_file, "power_sorted %0d", reach_power_sorted);
  $fdisplay(reach_file, "hold_real_top %0d", reach_hold_real_top);
  $fdisplay(reach_file, "pass_last_load %0d", reach_pass_last_load);
  $fdisplay(reach_file, "pass_lag_load %0d", reach_pass_lag_load);
  $fclose(reach_file);
end
