// Twiddle multiplier of the second FFT stage, one complex value a cycle.
module top_twiddle #(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [1:0]              in_tag,        // passed along with the value
  input  logic [1:0]              in_p0,
  input  logic [1:0]              in_k0,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic [1:0]              out_tag,
  output logic signed [14:0]      out_re,
  output logic signed [14:0]      out_im
);

  localparam int HIGH_BITS = WIDTH - 7;
  localparam int SUM_BITS = 31;

  // TWIDDLE TABLE
  // Index e = p0 * k0 takes the values 0, 1, 2, 3, 4, 6 and 9 only.
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;

  always_comb begin
    case (in_p0 * in_k0)
      4'd1: begin
        table_cos = 16'sd15137;
        table_sin = 16'sd6270;
      end
      4'd2: begin
        table_cos = 16'sd11585;
        table_sin = 16'sd11585;
      end
      4'd3: begin
        table_cos = 16'sd6270;
        table_sin = 16'sd15137;
      end
      4'd4: begin
        table_cos = 16'sd0;
        table_sin = 16'sd16384;
      end
      4'd6: begin
        table_cos = -16'sd11585;
        table_sin = 16'sd11585;
      end
      4'd9: begin
        table_cos = -16'sd15137;
        table_sin = -16'sd6270;
      end
      default: begin
        table_cos = 16'sd16384;
        table_sin = 16'sd0;
      end
    endcase
  end

  // VALID PIPELINE
  logic [4:0] valid;
  logic [1:0] tag [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int i = 0; i < 5; i++) begin
        tag[i] <= 2'b00;
      end
    end else begin
      valid <= {valid[3:0], in_valid};
      tag[0] <= in_tag;
      for (int i = 1; i < 5; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  // OPERANDS
  logic signed [WIDTH-1:0] y_re;
  logic signed [WIDTH-1:0] y_im;
  logic signed [15:0]      cos_value;
  logic signed [15:0]      sin_value;

  always_ff @(posedge clk) begin
    y_re <= in_re;
    y_im <= in_im;
    cos_value <= table_cos;
    sin_value <= table_sin;
  end

  // PARTIAL PRODUCTS
  // Each operand is split at bit 7 so that no multiplier is wider than 8x16.
  logic signed [23:0]           low_re_cos;
  logic signed [23:0]           low_im_sin;
  logic signed [23:0]           low_im_cos;
  logic signed [23:0]           low_re_sin;
  logic signed [HIGH_BITS+15:0] high_re_cos;
  logic signed [HIGH_BITS+15:0] high_im_sin;
  logic signed [HIGH_BITS+15:0] high_im_cos;
  logic signed [HIGH_BITS+15:0] high_re_sin;

  always_ff @(posedge clk) begin
    low_re_cos <= $signed({1'b0, y_re[6:0]}) * cos_value;
    low_im_sin <= $signed({1'b0, y_im[6:0]}) * sin_value;
    low_im_cos <= $signed({1'b0, y_im[6:0]}) * cos_value;
    low_re_sin <= $signed({1'b0, y_re[6:0]}) * sin_value;
    high_re_cos <= $signed(y_re[WIDTH-1:7]) * cos_value;
    high_im_sin <= $signed(y_im[WIDTH-1:7]) * sin_value;
    high_im_cos <= $signed(y_im[WIDTH-1:7]) * cos_value;
    high_re_sin <= $signed(y_re[WIDTH-1:7]) * sin_value;
  end

  // PRODUCTS
  logic signed [SUM_BITS-1:0] re_cos;
  logic signed [SUM_BITS-1:0] im_sin;
  logic signed [SUM_BITS-1:0] im_cos;
  logic signed [SUM_BITS-1:0] re_sin;

  always_ff @(posedge clk) begin
    re_cos <= (SUM_BITS'(high_re_cos) <<< 7) + SUM_BITS'(low_re_cos);
    im_sin <= (SUM_BITS'(high_im_sin) <<< 7) + SUM_BITS'(low_im_sin);
    im_cos <= (SUM_BITS'(high_im_cos) <<< 7) + SUM_BITS'(low_im_cos);
    re_sin <= (SUM_BITS'(high_re_sin) <<< 7) + SUM_BITS'(low_re_sin);
  end

  // ROTATION AND ROUNDING
  // (sum + 2^13) >> 14 is taken as the upper bits plus bit 13.
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= re_cos + im_sin;
    sum_im <= im_cos - re_sin;
    out_re <= sum_re[28:14] + 15'(sum_re[13]);
    out_im <= sum_im[28:14] + 15'(sum_im[13]);
  end

  assign out_valid = valid[4];
  assign out_tag = tag[4];

endmodule
