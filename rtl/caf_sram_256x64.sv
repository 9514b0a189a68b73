// B history memory: 256 words of four 16-bit samples.
module caf_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] sample,      // repeated on all four groups
  input  logic [3:0]  group,       // write mask, one bit per 16-bit group
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  assign bit_mask = {{16{group[3]}}, {16{group[2]}}, {16{group[1]}}, {16{group[0]}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       ({4{sample}}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
