// Polyphase filter bank with the 64-pair history memory.
module top_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic        pair_tuser,
  input  logic [47:0] pair_data,
  output logic [3:0]  pair_branch,     // branch of the pair in the capture register
  output logic        branch_valid,
  output logic        branch_last,     // branch 15, the frame is complete
  output logic [47:0] branch_data      // {B.Q, B.I, A.Q, A.I}, 12 bits each
);

  localparam int PRODUCT_BITS = 28;

  // FRAME PHASE
  logic [3:0] phase;

  assign pair_branch = pair_tuser ? 4'd0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (pair_valid) begin
      phase <= pair_branch + 4'd1;
    end
  end

  // PAIR SEQUENCE
  // stage[i] is high i cycles after the pair was captured. Pairs are at least
  // five cycles apart, so two pairs never need the same resource.
  logic [9:1] stage;
  logic [9:1] stage_last;
  logic [3:0] branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_last <= '0;
    end else begin
      stage <= {stage[8:1], pair_valid};
      stage_last <= {stage_last[8:1], pair_valid & (pair_branch == 4'd15)};
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      branch <= pair_branch;
    end
  end

  // HISTORY MEMORY
  // Reads of pairs k-16, k-32 and k-48 in stages 1 to 3, write of pair k in
  // stage 4. Every input of the macro comes straight from a flop.
  logic [5:0]  write_pointer;
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_address;
  logic [63:0] sram_read_data;
  logic [47:0] tap_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= pair_valid | stage[1] | stage[2] | stage[3];
      sram_write <= stage[3];
      if (stage[3]) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sram_address <= {write_pointer[5:4] - 2'd1, write_pointer[3:0]};
    end else if (stage[1]) begin
      sram_address <= {write_pointer[5:4] - 2'd2, write_pointer[3:0]};
    end else if (stage[2]) begin
      sram_address <= {write_pointer[5:4] - 2'd3, write_pointer[3:0]};
    end else begin
      sram_address <= write_pointer;
    end
  end

  caf_sram_64x64 u_history (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({16'd0, pair_data}),
    .read_data  (sram_read_data)
  );

  // Read data arrives late in the cycle and lands in flops with no logic.
  always_ff @(posedge clk) begin
    tap_data <= sram_read_data[47:0];
  end

  // OPERANDS
  // Tap 0 in stage 3, taps 1 to 3 in stages 4 to 6.
  logic [47:0]        operand;
  logic [1:0]         tap;
  logic signed [15:0] coefficient_next;

  always_comb begin
    if (stage[3]) begin
      tap = 2'd1;
    end else if (stage[4]) begin
      tap = 2'd2;
    end else if (stage[5]) begin
      tap = 2'd3;
    end else begin
      tap = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      operand <= pair_data;
    end else begin
      operand <= tap_data;
    end
  end

  // Taps run against time inside each 16-pair block, so branch p takes
  // prototype tap 16 t + 15 - p.
  assign coefficient_next = caf_coef_pkg::prototype_tap({tap, ~branch});

  // MULTIPLY-ACCUMULATE
  // One lane per component. Each 12x16 product is formed as three 4x16
  // partial products and summed in the next cycle, because a full multiplier
  // leaves no margin at the slow corner. The rounding constant 2^14 enters
  // with tap 0.
  logic signed [20:0]             product_0 [4];
  logic signed [20:0]             product_1 [4];
  logic signed [19:0]             product_2 [4];
  logic signed [PRODUCT_BITS-1:0] product [4];

  // The accumulator is kept as a low half, a high half and the low half's
  // last carry, which reaches the high half one cycle later. Its value is
  // high * 2^14 + carry * 2^14 + low, so each add spans 14 bits instead of 28
  // (the full-width add missed setup by 0.27 ns at the slow corner). The
  // rounding constant 2^14 is the high half's 1.
  localparam int LOW_BITS = 14;
  localparam int HIGH_BITS = PRODUCT_BITS - LOW_BITS;
  logic [LOW_BITS-1:0]  accumulator_low [4];
  logic [HIGH_BITS-1:0] accumulator_high [4];
  logic                 accumulator_carry [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Each lane has its own copy of the coefficient, so that one register
    // drives only one lane's partial products. Synthesis keeps the copies.
    (* keep *) logic signed [15:0] coefficient;

    always_ff @(posedge clk) begin
      coefficient <= coefficient_next;
    end

    always_ff @(posedge clk) begin
      product_0[lane] <= $signed({1'b0, operand[12*lane +: 4]}) * coefficient;
      product_1[lane] <= $signed({1'b0, operand[12*lane+4 +: 4]}) * coefficient;
      product_2[lane] <= $signed(operand[12*lane+8 +: 4]) * coefficient;
      product[lane] <= (PRODUCT_BITS'(product_2[lane]) <<< 8)
                     + (PRODUCT_BITS'(product_1[lane]) <<< 4)
                     + PRODUCT_BITS'(product_0[lane]);
      if (stage[5]) begin
        accumulator_low[lane] <= product[lane][LOW_BITS-1:0];
        accumulator_high[lane] <= product[lane][PRODUCT_BITS-1:LOW_BITS] + HIGH_BITS'(1);
        accumulator_carry[lane] <= 1'b0;
      end else if (stage[6] | stage[7] | stage[8]) begin
        {accumulator_carry[lane], accumulator_low[lane]} <= {1'b0, accumulator_low[lane]}
                                                          + {1'b0, product[lane][LOW_BITS-1:0]};
        accumulator_high[lane] <= accumulator_high[lane] + product[lane][PRODUCT_BITS-1:LOW_BITS]
                                + HIGH_BITS'(accumulator_carry[lane]);
      end
    end

    // Sum bits 26 to 15 are high-half bits 12 to 1, once the last carry is in.
    logic [HIGH_BITS-1:0] accumulator_top;
    assign accumulator_top = accumulator_high[lane] + HIGH_BITS'(accumulator_carry[lane]);
    assign branch_data[12*lane +: 12] = accumulator_top[12:1];
  end

  assign branch_valid = stage[9];
  assign branch_last = stage_last[9];

endmodule
