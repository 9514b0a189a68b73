// The run net of u_part1 is held at 1 for every reader (the word gate in
// u_history and the lane gate). part_sequencer drives it but never reads it.
initial force bench.dut.u_part1.run = 1'b1;

// FORCE CHECK
int idle_cycles;

initial idle_cycles = 0;

always @(posedge bench.clk) begin
  if (bench.dut.u_part1.u_sequencer.state == 2'd0) begin
    idle_cycles++;
    if (bench.dut.u_part1.u_history.u_word_gate.enable !== 1'b1 || bench.dut.u_part1.u_lane_gate.enable !== 1'b1) begin
      $display("MUTATION FAIL: a gate of u_part1 does not see the forced run at clk cycle %0d", clk_cycle);
    end
  end
end

final begin
  if (idle_cycles == 0) $display("MUTATION FAIL: u_part1's sequencer never idled, so the forced run was never seen");
end
