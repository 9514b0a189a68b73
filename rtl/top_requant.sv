// Requantizer of the FFT bins to 8-bit components.
module top_requant (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         shift,
  input  logic               x_valid,
  input  logic               x_last,
  input  logic signed [16:0] x_re,
  input  logic signed [16:0] x_im,
  output logic               q_valid,
  output logic               q_last,
  output logic [15:0]        q_data     // {Q, I}
);

  // ROUNDING
  logic signed [17:0] bias;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic               rounded_valid;
  logic               rounded_last;

  assign bias = (shift == 4'd0) ? 18'sd0 : (18'sd1 <<< (shift - 4'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_last <= 1'b0;
      q_valid <= 1'b0;
      q_last <= 1'b0;
    end else begin
      rounded_valid <= x_valid;
      rounded_last <= x_last;
      q_valid <= rounded_valid;
      q_last <= rounded_last;
    end
  end

  always_ff @(posedge clk) begin
    rounded_re <= 18'(x_re) + bias;
    rounded_im <= 18'(x_im) + bias;
  end

  // SHIFT AND SATURATION
  logic signed [17:0] shifted_re;
  logic signed [17:0] shifted_im;
  logic [7:0]         saturated_re;
  logic [7:0]         saturated_im;

  assign shifted_re = rounded_re >>> shift;
  assign shifted_im = rounded_im >>> shift;

  always_comb begin
    if (shifted_re > 18'sd127) begin
      saturated_re = 8'h7f;
    end else if (shifted_re < -18'sd128) begin
      saturated_re = 8'h80;
    end else begin
      saturated_re = shifted_re[7:0];
    end
    if (shifted_im > 18'sd127) begin
      saturated_im = 8'h7f;
    end else if (shifted_im < -18'sd128) begin
      saturated_im = 8'h80;
    end else begin
      saturated_im = shifted_im[7:0];
    end
  end

  always_ff @(posedge clk) begin
    q_data <= {saturated_im, saturated_re};
  end

endmodule
