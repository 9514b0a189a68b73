// Window request register towards the capture controller.
module top_request_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] data,
  output logic        taken,
  output logic        req_valid,
  output logic [63:0] req_data,
  input  logic        req_ready
);

  assign taken = req_valid & req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_data <= data;
    end
  end

endmodule
