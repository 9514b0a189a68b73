// Subband dealer: four beats a frame to every partition.
module top_dealer (
  input  logic        clk,
  input  logic        rst_n,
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

  // BIN POSITION
  // Bins arrive as 32 consecutive values in the order k0, channel, k1.
  logic [4:0] position;
  logic [1:0] bin_k0;
  logic       bin_channel;
  logic [1:0] bin_k1;

  assign bin_k0 = position[4:3];
  assign bin_channel = position[2];
  assign bin_k1 = position[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 5'd0;
    end else if (q_valid) begin
      position <= q_last ? 5'd0 : position + 5'd1;
    end
  end

  // A BIN DELAY
  // The stream has no gaps, so the A bin of a subband is always four cycles
  // ahead of its B bin.
  logic [15:0] a_delay [4];

  always_ff @(posedge clk) begin
    a_delay[0] <= q_data;
    for (int i = 1; i < 4; i++) begin
      a_delay[i] <= a_delay[i-1];
    end
  end

  // BEAT REGISTERS
  // Subband k = k0 + 4 k1 goes to partition k0 as local subband k1, when its
  // B bin arrives. Each partition has its own copy so that it can be placed
  // near its pins.
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic beat;

    assign beat = q_valid & bin_channel & (bin_k0 == 2'(part));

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
        sb_valid[part] <= beat;
        if (beat) begin
          sb_sub[part] <= bin_k1;
          sb_index[part] <= tag_index;
          sb_bank[part] <= tag_bank;
          sb_acc[part] <= tag_acc;
          sb_first[part] <= tag_first;
          sb_last[part] <= tag_last;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat) begin
        sb_a[part] <= a_delay[3];
        sb_b[part] <= q_data;
      end
    end
  end

endmodule
