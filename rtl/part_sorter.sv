// Top-8 list of the partition, one insertion every other cycle.
module part_sorter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // entries, each held for its compare and update cycles
  input  logic            insert,
  input  logic            restart,      // empty the list before this entry
  input  caf_pkg::entry_t entry,

  // read-out by the chain merge
  input  logic            merge_active,
  input  logic            pop,
  output caf_pkg::entry_t head
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]        list_valid;
  logic [DEPTH-1:0][43:0]  list_data;
  logic [DEPTH-1:0]        above_q;
  logic                    insert_q;
  logic                    restart_q;

  logic [DEPTH-1:0]        next_valid;
  logic [DEPTH-1:0][43:0]  next_data;
  logic                    list_clk;

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      insert_q <= insert;
      restart_q <= restart;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      above_q[k] <= caf_pkg::ranks_above(entry, {list_valid[k], list_data[k]});
    end
  end

  // UPDATE
  // The list is ordered, so the compare results rise once along it and the
  // entry goes where they first rise.
  always_comb begin
    next_valid = list_valid;
    next_data = list_data;
    if (restart_q) begin
      next_valid = '0;
      next_data = '0;
      if (insert_q) begin
        next_valid[0] = 1'b1;
        next_data[0] = entry[43:0];
      end
    end else if (insert_q) begin
      if (above_q[0]) begin
        next_valid[0] = 1'b1;
        next_data[0] = entry[43:0];
      end
      for (int k = 1; k < DEPTH; k++) begin
        if (above_q[k - 1]) begin
          next_valid[k] = list_valid[k - 1];
          next_data[k] = list_data[k - 1];
        end else if (above_q[k]) begin
          next_valid[k] = 1'b1;
          next_data[k] = entry[43:0];
        end
      end
    end else if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        next_valid[k] = list_valid[k + 1];
        next_data[k] = list_data[k + 1];
      end
      next_valid[DEPTH - 1] = 1'b0;
      next_data[DEPTH - 1] = '0;
    end
  end

  // LIST
  caf_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (insert_q || restart_q || merge_active),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else begin
      list_valid <= next_valid;
    end
  end

  always_ff @(posedge list_clk) begin
    list_data <= next_data;
  end

  assign head = {list_valid[0], list_data[0]};

endmodule
