// Clear for one side of a crossing, taken from both domains' resets.
module caf_reset_sync (
  input  logic clk,
  input  logic local_rst_n,    // reset of the receiving domain, acts directly
  input  logic remote_rst_n,   // reset of the other domain, sampled on clk
  input  logic test_mode,
  output logic clear_n
);

  logic remote_held1;
  logic remote_held2;

  // Sample the remote reset as data, so that its clear both asserts and
  // releases on an edge of clk and never upsets registers that it leaves
  // alone. The stages hold "remote in reset", which the local reset clears,
  // so the local release is not delayed.
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      remote_held1 <= 1'b0;
      remote_held2 <= 1'b0;
    end else begin
      remote_held1 <= ~remote_rst_n;
      remote_held2 <= remote_held1;
    end
  end

  // Test mode bypasses the synchronizer, so only the local reset acts.
  assign clear_n = local_rst_n & (test_mode | ~remote_held2);

endmodule
