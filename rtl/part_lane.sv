// Correlation lane: complex multiply by the conjugate and accumulate.
module part_lane #(
  parameter int INDEX = 0
) (
  input  logic                clk,            // lane clock, gated outside a pass
  input  logic [127:0]        window,
  input  logic [1:0]          select_offset,
  input  logic                select_valid,
  input  logic [15:0]         a_sample,       // one cycle after the select
  input  logic                accumulate_first,
  output logic signed [21:0]  sum_real,
  output logic signed [21:0]  sum_imag
);

  localparam logic [2:0] DISPLACEMENT = 3'(3 - INDEX);

  logic [2:0]         position;
  logic [15:0]        b_selected;
  logic [15:0]        b_sample;

  logic signed [7:0]  a_real;
  logic signed [7:0]  a_imag;
  logic signed [7:0]  b_real;
  logic signed [7:0]  b_imag;

  logic signed [15:0] product_rr;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_ir;
  logic signed [15:0] product_ri;

  // B SAMPLE
  // Lane j lags lane 0 by j samples, so it sits j places lower in the window.
  assign position = select_offset + DISPLACEMENT;
  assign b_selected = window[16 * position +: 16];

  // Idle steps load zero, so the sums hold between clusters.
  always_ff @(posedge clk) begin
    if (select_valid) begin
      b_sample <= b_selected;
    end else begin
      b_sample <= 16'd0;
    end
  end

  // PRODUCTS
  assign a_real = a_sample[7:0];
  assign a_imag = a_sample[15:8];
  assign b_real = b_sample[7:0];
  assign b_imag = b_sample[15:8];

  always_ff @(posedge clk) begin
    product_rr <= a_real * b_real;
    product_ii <= a_imag * b_imag;
    product_ir <= a_imag * b_real;
    product_ri <= a_real * b_imag;
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      sum_real <= product_rr + product_ii;
      sum_imag <= product_ir - product_ri;
    end else begin
      sum_real <= sum_real + product_rr + product_ii;
      sum_imag <= sum_imag + product_ir - product_ri;
    end
  end

endmodule
