// A segment buffer: pass reads first, buffered writes in the free cycles.
module part_a_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic [7:0]  read_address,

  input  logic        buffer_ready,
  input  logic [23:0] buffer_head,    // {address[7:0], sample[15:0]}
  output logic        buffer_pop,

  output logic [15:0] sample          // read data, two cycles after the request
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] data_q;
  logic [15:0] read_data;

  assign buffer_pop = !read && buffer_ready;

  // PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read || buffer_ready;
      write_q <= buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      address_q <= read_address;
    end else if (buffer_ready) begin
      address_q <= buffer_head[23:16];
      data_q <= buffer_head[15:0];
    end
  end

  caf_sram_256x16 u_memory (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (data_q),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    sample <= read_data;
  end

endmodule
