// Input registers of the sample stream.
module top_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  output logic        pair_valid,
  output logic        pair_tuser,
  output logic [47:0] pair_data
);

  // Valid and tuser see rst_n directly, so the first edge after release
  // already takes a pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_tuser <= 1'b0;
    end else begin
      pair_valid <= s_axis_tvalid;
      pair_tuser <= s_axis_tvalid & s_axis_tuser;
    end
  end

  // The pair is held until the next one, because the history write reads it
  // four cycles later.
  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      pair_data <= s_axis_tdata;
    end
  end

endmodule
