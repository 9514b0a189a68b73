// 16-point FFT of both channels, radix 4 in two stages.
module top_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               branch_valid,
  input  logic               branch_last,
  input  logic [47:0]        branch_data,   // {B.Q, B.I, A.Q, A.I}
  output logic               x_valid,
  output logic               x_last,        // last of the 32 bins of a frame, in k0, channel, k1 order
  output logic signed [16:0] x_re,
  output logic signed [16:0] x_im
);

  // BRANCH REGISTERS
  // A shift register with a gated clock. After branch 15, branch p sits at
  // position 15 - p. The first stage shifts it once per butterfly, so that
  // its four inputs are always at positions 15, 11, 7 and 3. The next frame
  // shifts in no earlier than five cycles after branch 15, once the first
  // stage is done, and pushes the leftovers out.
  logic        first_active;
  logic [1:0]  first_p0;
  logic        branch_shift;
  logic        branch_clk;
  logic [47:0] branch_chain [16];

  assign branch_shift = branch_valid | (first_active & (first_p0 != 2'd3));

  caf_clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (branch_shift),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    branch_chain[0] <= branch_data;
    for (int i = 1; i < 16; i++) begin
      branch_chain[i] <= branch_chain[i-1];
    end
  end

  // FIRST STAGE
  // One butterfly per channel and cycle, p0 = 0 to 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_active <= 1'b0;
      first_p0 <= 2'd0;
    end else if (branch_valid & branch_last) begin
      first_active <= 1'b1;
      first_p0 <= 2'd0;
    end else if (first_active) begin
      first_p0 <= first_p0 + 2'd1;
      if (first_p0 == 2'd3) begin
        first_active <= 1'b0;
      end
    end
  end

  logic signed [11:0] first_in_re  [2][4];
  logic signed [11:0] first_in_im  [2][4];
  logic signed [13:0] first_out_re [2][4];
  logic signed [13:0] first_out_im [2][4];

  for (genvar channel = 0; channel < 2; channel++) begin : g_first
    for (genvar n = 0; n < 4; n++) begin : g_input
      logic [47:0] branch_word;

      assign branch_word = branch_chain[15 - 4 * n];
      assign first_in_re[channel][n] = branch_word[24 * channel +: 12];
      assign first_in_im[channel][n] = branch_word[24 * channel + 12 +: 12];
    end

    top_butterfly #(
      .WIDTH (12)
    ) u_butterfly (
      .in_re  (first_in_re[channel]),
      .in_im  (first_in_im[channel]),
      .out_re (first_out_re[channel]),
      .out_im (first_out_im[channel])
    );
  end

  // FIRST STAGE RESULTS
  // Rows shift once per p0, so row r ends up holding p0 = 3 - r. The values
  // fit 14 bits because input a always enters with a plus sign.
  logic               first_clk;
  logic signed [13:0] y_re [2][4][4];
  logic signed [13:0] y_im [2][4][4];

  caf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_active),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      y_re[channel][0] <= first_out_re[channel];
      y_im[channel][0] <= first_out_im[channel];
      for (int row = 1; row < 4; row++) begin
        y_re[channel][row] <= y_re[channel][row-1];
        y_im[channel][row] <= y_im[channel][row-1];
      end
    end
  end

  // TWIDDLE STREAM
  // Read order is k0, channel, p0, so that the four inputs of one second
  // stage butterfly arrive back to back and the B bins of a subband follow
  // its A bins four cycles later.
  logic       read_active;
  logic [4:0] read_index;
  logic       read_channel;
  logic [1:0] read_k0;
  logic [1:0] read_p0;

  assign read_k0 = read_index[4:3];
  assign read_channel = read_index[2];
  assign read_p0 = read_index[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= 5'd0;
    end else if (first_active & (first_p0 == 2'd3)) begin
      read_active <= 1'b1;
      read_index <= 5'd0;
    end else if (read_active) begin
      read_index <= read_index + 5'd1;
      if (read_index == 5'd31) begin
        read_active <= 1'b0;
      end
    end
  end

  logic               z_valid;
  logic [1:0]         z_tag;
  logic signed [14:0] z_re;
  logic signed [14:0] z_im;

  top_twiddle #(
    .WIDTH (14)
  ) u_twiddle (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_active),
    .in_tag    ({read_index == 5'd31, read_p0 == 2'd3}),
    .in_p0     (read_p0),
    .in_k0     (read_k0),
    .in_re     (y_re[read_channel][2'd3 - read_p0][read_k0]),
    .in_im     (y_im[read_channel][2'd3 - read_p0][read_k0]),
    .out_valid (z_valid),
    .out_tag   (z_tag),
    .out_re    (z_re),
    .out_im    (z_im)
  );

  // SECOND STAGE
  // z_chain[3 - p0] holds Z[p0][k0] in the cycle after the group ends.
  logic signed [14:0] z_chain_re [4];
  logic signed [14:0] z_chain_im [4];
  logic               group_ready;
  logic               group_last;

  always_ff @(posedge clk) begin
    z_chain_re[0] <= z_re;
    z_chain_im[0] <= z_im;
    for (int i = 1; i < 4; i++) begin
      z_chain_re[i] <= z_chain_re[i-1];
      z_chain_im[i] <= z_chain_im[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ready <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_ready <= z_valid & z_tag[0];
      group_last <= z_valid & z_tag[1];
    end
  end

  logic signed [14:0] second_in_re  [4];
  logic signed [14:0] second_in_im  [4];
  logic signed [16:0] second_out_re [4];
  logic signed [16:0] second_out_im [4];

  for (genvar n = 0; n < 4; n++) begin : g_second_input
    assign second_in_re[n] = z_chain_re[3 - n];
    assign second_in_im[n] = z_chain_im[3 - n];
  end

  top_butterfly #(
    .WIDTH (15)
  ) u_second (
    .in_re  (second_in_re),
    .in_im  (second_in_im),
    .out_re (second_out_re),
    .out_im (second_out_im)
  );

  // OUTPUT SERIALIZER
  // X[k0 + 4 k1] leaves in k1 order, one bin a cycle, so a group lasts
  // exactly as long as the twiddle stream takes to deliver the next one.
  logic signed [16:0] x_hold_re [4];
  logic signed [16:0] x_hold_im [4];
  logic               hold_last;
  logic               serial_active;
  logic [1:0]         serial_k1;

  always_ff @(posedge clk) begin
    if (group_ready) begin
      x_hold_re <= second_out_re;
      x_hold_im <= second_out_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_active <= 1'b0;
      serial_k1 <= 2'd0;
      hold_last <= 1'b0;
    end else if (group_ready) begin
      serial_active <= 1'b1;
      serial_k1 <= 2'd0;
      hold_last <= group_last;
    end else if (serial_active) begin
      serial_k1 <= serial_k1 + 2'd1;
      if (serial_k1 == 2'd3) begin
        serial_active <= 1'b0;
      end
    end
  end

  assign x_valid = serial_active;
  assign x_last = serial_active & hold_last & (serial_k1 == 2'd3);
  assign x_re = x_hold_re[serial_k1];
  assign x_im = x_hold_im[serial_k1];

endmodule
