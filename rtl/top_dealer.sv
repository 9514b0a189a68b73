// Subband dealer: four beats a frame to every partition.
module top_dealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        q_valid,
  input  logic        q_last,
  input  logic [15:0] q_data,
  input  logic [4:0]  tag_index,
  input  logic        tag_bank,
  input  logic        tag_acc,
  input  logic        tag_first,
  input  logic        tag_last,
  output logic [3:0]  sb_valid,
  output logic [1:0]  sb_sub   [4],
  output logic [15:0] sb_a     [4],
  output logic [15:0] sb_b     [4],
  output logic [4:0]  sb_index [4],
  output logic [3:0]  sb_bank,
  output logic [3:0]  sb_acc,
  output logic [3:0]  sb_first,
  output logic [3:0]  sb_last
);

  // BIN REGISTERS
  // Bins arrive in the order channel, k0, k1. After the last one, bin
  // 16 c + 4 k0 + k1 sits at position 31 - (16 c + 4 k0 + k1).
  logic        bin_clk;
  logic [15:0] bin_chain [32];

  caf_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (q_valid),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_chain[0] <= q_data;
    for (int i = 1; i < 32; i++) begin
      bin_chain[i] <= bin_chain[i-1];
    end
  end

  // BEAT SEQUENCE
  logic       deal_active;
  logic [1:0] deal_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deal_active <= 1'b0;
      deal_beat <= 2'd0;
    end else if (q_valid & q_last) begin
      deal_active <= 1'b1;
      deal_beat <= 2'd0;
    end else if (deal_active) begin
      deal_beat <= deal_beat + 2'd1;
      if (deal_beat == 2'd3) begin
        deal_active <= 1'b0;
      end
    end
  end

  // BEAT REGISTERS
  // Subband k = k0 + 4 k1 goes to partition k0 as local subband k1. Each
  // partition has its own copy so that it can be placed near its pins.
  for (genvar part = 0; part < 4; part++) begin : g_part
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sb_valid[part] <= 1'b0;
        sb_sub[part] <= 2'd0;
        sb_index[part] <= 5'd0;
        sb_bank[part] <= 1'b0;
        sb_acc[part] <= 1'b0;
        sb_first[part] <= 1'b0;
        sb_last[part] <= 1'b0;
      end else begin
        sb_valid[part] <= deal_active;
        if (deal_active) begin
          sb_sub[part] <= deal_beat;
          sb_index[part] <= tag_index;
          sb_bank[part] <= tag_bank;
          sb_acc[part] <= tag_acc;
          sb_first[part] <= tag_first;
          sb_last[part] <= tag_last;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (deal_active) begin
        sb_a[part] <= bin_chain[31 - 4 * part - int'(deal_beat)];
        sb_b[part] <= bin_chain[15 - 4 * part - int'(deal_beat)];
      end
    end
  end

endmodule
