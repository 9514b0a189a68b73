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

initial begin
  reach_4 = 0;
  reach_11 = 0;
  reach_18 = 0;
  reach_23 = 0;
  reach_30 = 0;
  reach_control = 0;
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
  $fclose(reach_file);
end
