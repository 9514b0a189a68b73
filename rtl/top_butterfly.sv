// Radix-4 butterfly, exact, on four complex inputs.
module top_butterfly #(
  parameter int WIDTH = 12
) (
  input  logic signed [WIDTH-1:0]   in_re  [4],
  input  logic signed [WIDTH-1:0]   in_im  [4],
  output logic signed [WIDTH+1:0]   out_re [4],
  output logic signed [WIDTH+1:0]   out_im [4]
);

  // out[k] = sum over n of in[n] (-j)^(n k)
  logic signed [WIDTH:0] sum_even_re;
  logic signed [WIDTH:0] sum_even_im;
  logic signed [WIDTH:0] diff_even_re;
  logic signed [WIDTH:0] diff_even_im;
  logic signed [WIDTH:0] sum_odd_re;
  logic signed [WIDTH:0] sum_odd_im;
  logic signed [WIDTH:0] diff_odd_re;
  logic signed [WIDTH:0] diff_odd_im;

  assign sum_even_re = in_re[0] + in_re[2];
  assign sum_even_im = in_im[0] + in_im[2];
  assign diff_even_re = in_re[0] - in_re[2];
  assign diff_even_im = in_im[0] - in_im[2];
  assign sum_odd_re = in_re[1] + in_re[3];
  assign sum_odd_im = in_im[1] + in_im[3];
  assign diff_odd_re = in_re[1] - in_re[3];
  assign diff_odd_im = in_im[1] - in_im[3];

  assign out_re[0] = sum_even_re + sum_odd_re;
  assign out_im[0] = sum_even_im + sum_odd_im;
  assign out_re[1] = diff_even_re + diff_odd_im;
  assign out_im[1] = diff_even_im - diff_odd_re;
  assign out_re[2] = sum_even_re - sum_odd_re;
  assign out_im[2] = sum_even_im - sum_odd_im;
  assign out_re[3] = diff_even_re - diff_odd_im;
  assign out_im[3] = diff_even_im + diff_odd_re;

endmodule
