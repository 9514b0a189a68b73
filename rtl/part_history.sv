// B history: sample writes, pass reads and the lane word window.
module part_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,

  // pass reads
  input  logic [1:0]   read_kind,
  input  logic [7:0]   read_address,
  input  logic         swap,

  // sample writes
  input  logic         buffer_ready,
  input  logic [25:0]  buffer_head,   // {address[7:0], group[1:0], sample[15:0]}
  output logic         buffer_pop,

  output logic [127:0] window         // eight samples from a word boundary
);

  localparam logic [1:0] KIND_ADVANCE = 2'd1;
  localparam logic [1:0] KIND_PRELOAD0 = 2'd2;
  localparam logic [1:0] KIND_PRELOAD1 = 2'd3;

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] sample_q;
  logic [3:0]  group_q;
  logic [63:0] read_data;

  logic [1:0]  kind_address;
  logic [1:0]  kind_data;
  logic [1:0]  kind_word;

  logic        word_clk;
  logic [63:0] read_word;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] next0;
  logic [63:0] next1;

  // PORT
  // Pass reads own the port, and buffered sample writes take the cycles left.
  assign buffer_pop = (read_kind == 2'd0) && buffer_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      kind_address <= 2'd0;
      kind_data <= 2'd0;
      kind_word <= 2'd0;
    end else begin
      enable_q <= (read_kind != 2'd0) || buffer_ready;
      write_q <= buffer_pop;
      kind_address <= read_kind;
      kind_data <= kind_address;
      kind_word <= kind_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind != 2'd0) begin
      address_q <= read_address;
    end else if (buffer_ready) begin
      address_q <= buffer_head[25:18];
      sample_q <= buffer_head[15:0];
      group_q <= 4'b0001 << buffer_head[17:16];
    end
  end

  caf_sram_256x64 u_memory (
    .clk       (clk),
    .enable    (enable_q),
    .write     (write_q),
    .address   (address_q),
    .sample    (sample_q),
    .group     (group_q),
    .read_data (read_data)
  );

  // WORD REGISTERS
  caf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= read_data;
  end

  always_ff @(posedge word_clk) begin
    if (swap) begin
      word0 <= next0;
      word1 <= next1;
    end else if (kind_word == KIND_ADVANCE) begin
      word0 <= word1;
      word1 <= read_word;
    end
    if (kind_word == KIND_PRELOAD0) begin
      next0 <= read_word;
    end
    if (kind_word == KIND_PRELOAD1) begin
      next1 <= read_word;
    end
  end

  assign window = {word1, word0};

endmodule
