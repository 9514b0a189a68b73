// Correlation partition for four local subbands, with its link of the chain merge.
module caf_part #(
  parameter int LANES = caf_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [1:0]  part_id,

  input  logic        sb_valid,
  input  logic [1:0]  sb_sub,
  input  logic [15:0] sb_a,
  input  logic [15:0] sb_b,
  input  logic [4:0]  sb_index,
  input  logic        sb_bank,
  input  logic        sb_acc,
  input  logic        sb_first,
  input  logic        sb_last,
  input  logic [7:0]  cfg_lag_start,
  input  logic [7:0]  cfg_lag_stride,
  input  logic [3:0]  cfg_mask,

  input  logic        cin_valid,
  input  logic [44:0] cin_data,
  output logic        cout_valid,
  output logic [44:0] cout_data
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  logic                   beat_valid;
  logic [1:0]             beat_sub;
  logic [4:0]             beat_index;
  logic                   beat_bank;
  logic                   beat_acc;
  logic                   beat_first;
  logic                   beat_last;
  logic [15:0]            beat_a;
  logic [15:0]            beat_b;
  logic [7:0]             lag_start;
  logic [7:0]             lag_stride;
  logic [3:0]             mask;
  logic [1:0]             part_number;

  logic [7:0]             write_pointer;
  logic                   trigger;
  logic [7:0]             segment_origin;

  logic                   a_ready;
  logic [23:0]            a_head;
  logic                   a_pop;
  logic                   b_ready;
  logic [25:0]            b_head;
  logic                   b_pop;

  logic                   run;
  logic                   a_read;
  logic [7:0]             a_address;
  logic [15:0]            a_sample;
  logic [1:0]             history_kind;
  logic [7:0]             history_address;
  logic                   history_swap;
  logic [127:0]           window;
  logic                   select_valid;
  logic [1:0]             select_offset;
  logic                   accumulate_first;

  logic                   cluster_done;
  logic [5:0]             cluster_index;
  logic [7:0]             cluster_lag;
  logic                   cluster_first;
  logic                   cluster_last;
  logic                   cluster_enabled;
  logic                   cluster_final;

  logic                   lane_clk;
  logic [LANES-1:0][21:0] sum_real;
  logic [LANES-1:0][21:0] sum_imag;

  logic                   insert;
  logic                   restart;
  logic                   list_final;
  caf_pkg::entry_t        entry;
  logic                   list_done;
  logic                   merge_active;
  logic                   own_pop;
  caf_pkg::entry_t        own_head;

  // SUBBAND BUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sub <= 2'd0;
      beat_index <= 5'd0;
      beat_bank <= 1'b0;
      beat_acc <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      lag_start <= 8'd0;
      lag_stride <= 8'd0;
      mask <= 4'd0;
      part_number <= 2'd0;
    end else begin
      beat_valid <= sb_valid;
      beat_sub <= sb_sub;
      beat_index <= sb_index;
      beat_bank <= sb_bank;
      beat_acc <= sb_acc;
      beat_first <= sb_first;
      beat_last <= sb_last;
      lag_start <= cfg_lag_start;
      lag_stride <= cfg_lag_stride;
      mask <= cfg_mask;
      part_number <= part_id;
    end
  end

  always_ff @(posedge clk) begin
    beat_a <= sb_a;
    beat_b <= sb_b;
  end

  // HISTORY WRITE POINTER
  // One history index a frame, free-running across windows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (beat_valid && (beat_sub == 2'd3)) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign trigger = beat_valid && beat_acc && (beat_sub == 2'd3) && (beat_index == 5'd31);
  assign segment_origin = write_pointer - 8'd31;

  // WRITE BUFFERS
  part_write_buffer #(
    .WIDTH (24)
  ) u_a_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid && beat_acc),
    .push_data ({beat_bank, beat_sub, beat_index, beat_a}),
    .pop       (a_pop),
    .ready     (a_ready),
    .head      (a_head)
  );

  part_write_buffer #(
    .WIDTH (26)
  ) u_b_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid),
    .push_data ({beat_sub, write_pointer, beat_b}),
    .pop       (b_pop),
    .ready     (b_ready),
    .head      (b_head)
  );

  // PASS
  part_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .trigger          (trigger),
    .segment_origin   (segment_origin),
    .bank             (beat_bank),
    .first            (beat_first),
    .last             (beat_last),
    .lag_start        (lag_start),
    .lag_stride       (lag_stride),
    .mask             (mask),
    .run              (run),
    .a_read           (a_read),
    .a_address        (a_address),
    .history_kind     (history_kind),
    .history_address  (history_address),
    .history_swap     (history_swap),
    .select_valid     (select_valid),
    .select_offset    (select_offset),
    .accumulate_first (accumulate_first),
    .cluster_done     (cluster_done),
    .cluster_index    (cluster_index),
    .cluster_lag      (cluster_lag),
    .cluster_first    (cluster_first),
    .cluster_last     (cluster_last),
    .cluster_enabled  (cluster_enabled),
    .cluster_final    (cluster_final)
  );

  part_a_buffer u_a_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .read         (a_read),
    .read_address (a_address),
    .buffer_ready (a_ready),
    .buffer_head  (a_head),
    .buffer_pop   (a_pop),
    .sample       (a_sample)
  );

  part_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .read_kind    (history_kind),
    .read_address (history_address),
    .swap         (history_swap),
    .buffer_ready (b_ready),
    .buffer_head  (b_head),
    .buffer_pop   (b_pop),
    .window       (window)
  );

  // LANES
  caf_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    part_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk              (lane_clk),
      .window           (window),
      .select_offset    (select_offset),
      .select_valid     (select_valid),
      .a_sample         (a_sample),
      .accumulate_first (accumulate_first),
      .sum_real         (sum_real[lane]),
      .sum_imag         (sum_imag[lane])
    );
  end

  // POWER CELLS
  part_power #(
    .LANES (LANES)
  ) u_power (
    .clk             (clk),
    .rst_n           (rst_n),
    .part_id         (part_number),
    .cluster_done    (cluster_done),
    .cluster_index   (cluster_index),
    .cluster_lag     (cluster_lag),
    .cluster_first   (cluster_first),
    .cluster_last    (cluster_last),
    .cluster_enabled (cluster_enabled),
    .cluster_final   (cluster_final),
    .sum_real        (sum_real),
    .sum_imag        (sum_imag),
    .insert          (insert),
    .restart         (restart),
    .list_final      (list_final),
    .entry           (entry)
  );

  // RANKING
  part_sorter u_sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert       (insert),
    .restart      (restart),
    .entry        (entry),
    .merge_active (merge_active),
    .pop          (own_pop),
    .head         (own_head)
  );

  // The list is final once the last entry has been through its update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_done <= 1'b0;
    end else begin
      list_done <= list_final;
    end
  end

  part_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .part_id    (part_number),
    .list_done  (list_done),
    .own_head   (own_head),
    .own_pop    (own_pop),
    .active     (merge_active),
    .cin_valid  (cin_valid),
    .cin_data   (cin_data),
    .cout_valid (cout_valid),
    .cout_data  (cout_data)
  );

endmodule
