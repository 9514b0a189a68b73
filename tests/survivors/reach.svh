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
int reach_merge_collect;
int reach_core_reset_select;
int reach_core_clear_test;
int reach_hold_final_load;
int reach_core_reset_test;
int reach_power_data_load;
int reach_done_sync_reset;
int reach_a_writes_slot;
int reach_requant_valid_reset;
int reach_filter_read_enable;
int reach_history_read_enable;
int reach_b_writes_full;
int reach_sequencer_cycle_reset;
int reach_list_final_high;
int reach_history_word_load;
int reach_merge_lag_tie;
int reach_core_clear_remote;
int reach_a_buffer_enable;
int reach_window_end_armed;
int reach_done_acknowledge_reset;
int reach_dealer_bank_load;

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
  reach_merge_collect = 0;
  reach_core_reset_select = 0;
  reach_core_clear_test = 0;
  reach_hold_final_load = 0;
  reach_core_reset_test = 0;
  reach_power_data_load = 0;
  reach_done_sync_reset = 0;
  reach_a_writes_slot = 0;
  reach_requant_valid_reset = 0;
  reach_filter_read_enable = 0;
  reach_history_read_enable = 0;
  reach_b_writes_full = 0;
  reach_sequencer_cycle_reset = 0;
  reach_list_final_high = 0;
  reach_history_word_load = 0;
  reach_merge_lag_tie = 0;
  reach_core_clear_remote = 0;
  reach_a_buffer_enable = 0;
  reach_window_end_armed = 0;
  reach_done_acknowledge_reset = 0;
  reach_dealer_bank_load = 0;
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

// REVIEW-DRAW SURVIVORS OF CAF_TOP
// Each count is taken where the operator that the mutation changes would
// give another value, or, for a register without reset, where the reset
// would act on a value that differs from it.
caf_pkg::entry_t merge_own;
caf_pkg::entry_t merge_upstream;
logic [31:0]     power_data_next;

assign merge_own = bench.dut.u_part3.u_merge.own_head;
assign merge_upstream = bench.dut.u_part3.u_merge.upstream_head;
assign power_data_next = bench.dut.u_part0.u_power.total_high[16] ? 32'hFFFF_FFFF
                       : {bench.dut.u_part0.u_power.total_high[15:0], bench.dut.u_part0.u_power.total_low[15:0]};

always @(posedge bench.clk) begin
  // core reset select
  if (bench.dut.test_mode === 1'b0 && bench.dut.rst_n === 1'b1 && bench.dut.core_release === 1'b0)
    reach_core_reset_select++;
  if (bench.dut.test_mode === 1'b1 && bench.dut.rst_n === 1'b0) reach_core_reset_test++;

  // core side clear of the crossing
  if (bench.dut.u_cross_clk.u_clear.local_rst_n === 1'b1 && bench.dut.u_cross_clk.u_clear.remote_held2 === 1'b1) begin
    if (bench.dut.test_mode === 1'b1) reach_core_clear_test++;
    if (bench.dut.test_mode === 1'b0) reach_core_clear_remote++;
  end

  // front end
  if (bench.dut.u_requant.rst_n === 1'b0 && bench.dut.u_requant.rounded_valid !== 1'b0) reach_requant_valid_reset++;
  if (bench.dut.u_filter.u_history.enable === 1'b1 && bench.dut.u_filter.u_history.write === 1'b1)
    reach_filter_read_enable++;
  if (bench.dut.u_part3.u_history.u_memory.enable === 1'b1 && bench.dut.u_part3.u_history.u_memory.write === 1'b1)
    reach_history_read_enable++;
  if (bench.dut.u_window.rst_n === 1'b1 && bench.dut.u_window.arm === 1'b0 && bench.dut.u_window.state === 2'd3
      && !(bench.dut.u_window.pair_valid === 1'b1 && bench.dut.u_window.pair_tuser === 1'b1)
      && bench.dut.u_window.frame_done === 1'b1 && bench.dut.u_window.window_end === 1'b1) reach_window_end_armed++;
  if (bench.dut.u_dealer.rst_n === 1'b1 && bench.dut.u_dealer.g_part[3].beat === 1'b0
      && bench.dut.u_dealer.tag_bank !== bench.dut.u_dealer.sb_bank[3]) reach_dealer_bank_load++;

  // partition 0
  if (bench.dut.u_part0.u_power.cell_valid[3] === 1'b0 && power_data_next !== bench.dut.u_part0.u_power.data_q)
    reach_power_data_load++;
  if (bench.dut.u_part0.u_a_writes.pop === 1'b1 && bench.dut.u_part0.u_a_writes.read_index === 2'd1
      && bench.dut.u_part0.u_a_writes.slot[1][22] === 1'b1) reach_a_writes_slot++;

  // partition 1
  if (bench.dut.u_part1.u_merge.rst_n === 1'b1 && bench.dut.u_part1.u_merge.link_valid === 1'b1
      && bench.dut.u_part1.u_merge.first_part === 1'b0 && bench.dut.u_part1.u_merge.upstream_count[3] === 1'b0
      && bench.dut.u_part1.u_merge.active === 1'b1) reach_merge_collect++;

  // partition 2
  if (bench.dut.u_part2.u_sequencer.rst_n === 1'b0 && bench.dut.u_part2.u_sequencer.trigger === 1'b1)
    reach_sequencer_cycle_reset++;
  if (bench.dut.u_part2.rst_n === 1'b1 && bench.dut.u_part2.u_power.list_final === 1'b0) reach_list_final_high++;
  if (bench.dut.u_part2.u_a_buffer.rst_n === 1'b1 && bench.dut.u_part2.u_a_buffer.read === 1'b0
      && bench.dut.u_part2.u_a_buffer.buffer_ready === 1'b0) reach_a_buffer_enable++;

  // partition 3
  if (bench.dut.u_part3.u_power.cluster_final !== bench.dut.u_part3.u_power.hold_final) reach_hold_final_load++;
  if (bench.dut.u_part3.u_b_writes.push === 1'b1 && bench.dut.u_part3.u_b_writes.count === 3'd4) reach_b_writes_full++;
  if (bench.dut.u_part3.u_merge.active === 1'b1 && merge_own.valid === merge_upstream.valid
      && merge_own.power === merge_upstream.power && merge_own.subband === merge_upstream.subband
      && !(merge_own.lag < merge_upstream.lag)) reach_merge_lag_tie++;
end

// The history's word registers run on their own gated clock.
always @(posedge bench.dut.u_part3.u_history.word_clk) begin
  if (bench.dut.u_part3.u_history.swap === 1'b0 && bench.dut.u_part3.u_history.kind_word !== 2'd1
      && bench.dut.u_part3.u_history.read_word !== bench.dut.u_part3.u_history.word1) reach_history_word_load++;
end

// Registers without reset: a 1 that the reset would clear at once, and a
// next state in reset other than the reset value.
always @(negedge bench.dut.u_cross_hclk.u_done_sync.rst_n) begin
  if (bench.dut.u_cross_hclk.u_done_sync.q === 1'b1) reach_done_sync_reset++;
end

always @(negedge bench.dut.u_cross_hclk.clear_n) begin
  if (bench.dut.u_cross_hclk.done_acknowledge === 1'b1) reach_done_acknowledge_reset++;
end

always @(posedge bench.hclk) begin
  if (bench.dut.u_cross_hclk.u_done_sync.rst_n === 1'b0 && bench.dut.u_cross_hclk.u_done_sync.stage1 !== 1'b0)
    reach_done_sync_reset++;
  if (bench.dut.u_cross_hclk.clear_n === 1'b0 && bench.dut.u_cross_hclk.done_seen !== 1'b0)
    reach_done_acknowledge_reset++;
end

always @(negedge bench.dut.u_requant.rst_n) begin
  if (bench.dut.u_requant.q_valid === 1'b1) reach_requant_valid_reset++;
end

always @(negedge bench.dut.u_part2.u_sequencer.rst_n) begin
  if (bench.dut.u_part2.u_sequencer.cycle !== 6'd0) reach_sequencer_cycle_reset++;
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
  $fdisplay(reach_file, "merge_collect %0d", reach_merge_collect);
  $fdisplay(reach_file, "core_reset_select %0d", reach_core_reset_select);
  $fdisplay(reach_file, "core_clear_test %0d", reach_core_clear_test);
  $fdisplay(reach_file, "hold_final_load %0d", reach_hold_final_load);
  $fdisplay(reach_file, "core_reset_test %0d", reach_core_reset_test);
  $fdisplay(reach_file, "power_data_load %0d", reach_power_data_load);
  $fdisplay(reach_file, "done_sync_reset %0d", reach_done_sync_reset);
  $fdisplay(reach_file, "a_writes_slot %0d", reach_a_writes_slot);
  $fdisplay(reach_file, "requant_valid_reset %0d", reach_requant_valid_reset);
  $fdisplay(reach_file, "filter_read_enable %0d", reach_filter_read_enable);
  $fdisplay(reach_file, "history_read_enable %0d", reach_history_read_enable);
  $fdisplay(reach_file, "b_writes_full %0d", reach_b_writes_full);
  $fdisplay(reach_file, "sequencer_cycle_reset %0d", reach_sequencer_cycle_reset);
  $fdisplay(reach_file, "list_final_high %0d", reach_list_final_high);
  $fdisplay(reach_file, "history_word_load %0d", reach_history_word_load);
  $fdisplay(reach_file, "merge_lag_tie %0d", reach_merge_lag_tie);
  $fdisplay(reach_file, "core_clear_remote %0d", reach_core_clear_remote);
  $fdisplay(reach_file, "a_buffer_enable %0d", reach_a_buffer_enable);
  $fdisplay(reach_file, "window_end_armed %0d", reach_window_end_armed);
  $fdisplay(reach_file, "done_acknowledge_reset %0d", reach_done_acknowledge_reset);
  $fdisplay(reach_file, "dealer_bank_load %0d", reach_dealer_bank_load);
  $fclose(reach_file);
end
