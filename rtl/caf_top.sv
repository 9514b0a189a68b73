// Emmental-CAF top level: front end, search control, AHB-Lite and four partitions.
module caf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  output logic        req_valid,
  output logic [63:0] req_data,
  input  logic        req_ready,
  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [caf_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [caf_pkg::SCAN_CHAINS-1:0] scan_out
);

  // CORE RESET
  // rst_n comes with 40% of the period outside, too little to cross the die.
  // Every unit behind the input capture leaves reset one clk edge after the
  // pin, from a register of its own, and the capture register is what sees
  // the first cycle. Assertion stays asynchronous, and test mode takes the
  // pin directly so that scan never drives a reset.
  logic       core_rst_n;
  logic [3:0] part_rst_n;
  (* keep *) logic       core_release;
  (* keep *) logic [3:0] part_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release <= 1'b0;
    end else begin
      core_release <= 1'b1;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_release[part] <= 1'b0;
      end else begin
        part_release[part] <= 1'b1;
      end
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_release;
  assign part_rst_n = test_mode ? {4{rst_n}} : part_release;

  // INPUT CAPTURE
  logic        pair_valid;
  logic        pair_tuser;
  logic [47:0] pair_data;

  top_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .pair_valid    (pair_valid),
    .pair_tuser    (pair_tuser),
    .pair_data     (pair_data)
  );

  // FILTER BANK
  logic [3:0]  pair_branch;
  logic        branch_valid;
  logic        branch_last;
  logic [47:0] branch_data;

  top_filter u_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pair_valid   (pair_valid),
    .pair_tuser   (pair_tuser),
    .pair_data    (pair_data),
    .pair_branch  (pair_branch),
    .branch_valid (branch_valid),
    .branch_last  (branch_last),
    .branch_data  (branch_data)
  );

  // FFT
  logic               x_valid;
  logic               x_last;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;

  top_fft u_fft (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .branch_valid (branch_valid),
    .branch_last  (branch_last),
    .branch_data  (branch_data),
    .x_valid      (x_valid),
    .x_last       (x_last),
    .x_re         (x_re),
    .x_im         (x_im)
  );

  // REQUANTIZER
  caf_pkg::search_t settings;
  logic             q_valid;
  logic             q_last;
  logic [15:0]      q_data;

  top_requant u_requant (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .shift   (settings.requant_shift),
    .x_valid (x_valid),
    .x_last  (x_last),
    .x_re    (x_re),
    .x_im    (x_im),
    .q_valid (q_valid),
    .q_last  (q_last),
    .q_data  (q_data)
  );

  // WINDOW CONTROLLER
  logic       request_load;
  logic       request_taken;
  logic [4:0] tag_index;
  logic       tag_bank;
  logic       tag_acc;
  logic       tag_first;
  logic       tag_last;

  top_window u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pair_valid    (pair_valid),
    .pair_tuser    (pair_tuser),
    .pair_branch   (pair_branch),
    .arm           (request_load),
    .request_taken (request_taken),
    .warmup        (settings.warmup),
    .dwell         (settings.dwell),
    .tag_index     (tag_index),
    .tag_bank      (tag_bank),
    .tag_acc       (tag_acc),
    .tag_first     (tag_first),
    .tag_last      (tag_last)
  );

  // DEALER
  logic [3:0]  sb_valid;
  logic [1:0]  sb_sub   [4];
  logic [15:0] sb_a     [4];
  logic [15:0] sb_b     [4];
  logic [4:0]  sb_index [4];
  logic [3:0]  sb_bank;
  logic [3:0]  sb_acc;
  logic [3:0]  sb_first;
  logic [3:0]  sb_last;

  top_dealer u_dealer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .q_valid   (q_valid),
    .q_last    (q_last),
    .q_data    (q_data),
    .tag_index (tag_index),
    .tag_bank  (tag_bank),
    .tag_acc   (tag_acc),
    .tag_first (tag_first),
    .tag_last  (tag_last),
    .sb_valid  (sb_valid),
    .sb_sub    (sb_sub),
    .sb_a      (sb_a),
    .sb_b      (sb_b),
    .sb_index  (sb_index),
    .sb_bank   (sb_bank),
    .sb_acc    (sb_acc),
    .sb_first  (sb_first),
    .sb_last   (sb_last)
  );

  // REFINEMENT SCHEDULER
  logic               take;
  logic               list_valid;
  logic [44:0]        list_data;
  logic [63:0]        request_data;
  logic [7:0]         cfg_lag_start;
  logic [7:0]         cfg_lag_stride;
  logic [15:0]        cfg_mask;
  logic               busy;
  logic               done;
  logic signed [23:0] done_bulk;

  top_schedule u_schedule (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .take           (take),
    .settings       (settings),
    .list_valid     (list_valid),
    .list_data      (list_data),
    .request_load   (request_load),
    .request_data   (request_data),
    .cfg_lag_start  (cfg_lag_start),
    .cfg_lag_stride (cfg_lag_stride),
    .cfg_mask       (cfg_mask),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .busy           (busy),
    .done           (done),
    .done_bulk      (done_bulk)
  );

  // REQUEST LINK
  top_request_link u_request_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (request_load),
    .data      (request_data),
    .taken     (request_taken),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready)
  );

  // CLOCK-DOMAIN CROSSING
  caf_pkg::search_t registers;
  caf_pkg::search_t hold;
  logic             cross_clear_n;
  logic             start;
  logic             start_request;
  logic             start_acknowledge;
  logic             start_pending;
  logic             busy_seen;
  logic             done_request;
  logic             done_acknowledge;
  logic             done_event;
  logic [23:0]      result_bulk;

  top_cross_clk u_cross_clk (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .start_request     (start_request),
    .hold              (hold),
    .start_acknowledge (start_acknowledge),
    .core_idle         (~busy),
    .take              (take),
    .settings          (settings),
    .done              (done),
    .done_bulk         (done_bulk),
    .done_request      (done_request),
    .done_acknowledge  (done_acknowledge),
    .result_bulk       (result_bulk)
  );

  top_cross_hclk u_cross_hclk (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .clear_n           (cross_clear_n),
    .start             (start),
    .registers         (registers),
    .hold              (hold),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .start_pending     (start_pending),
    .busy              (busy),
    .busy_seen         (busy_seen),
    .done_request      (done_request),
    .done_acknowledge  (done_acknowledge),
    .done_event        (done_event)
  );

  // AHB-LITE SUBORDINATE
  top_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .cross_clear_n (cross_clear_n),
    .start_pending (start_pending),
    .busy          (busy_seen),
    .done_event    (done_event),
    .result        (result_bulk),
    .start         (start),
    .registers     (registers)
  );

  // PARTITIONS
  // The candidate chain runs port to port from u_part0 to u_part3 and on to
  // the scheduler. u_part0 merges with an empty list.
  logic        chain_valid [1:3];
  logic [44:0] chain_data  [1:3];
  logic [3:0]  part_mask   [4];

  // Partition p searches global subbands p, p + 4, p + 8 and p + 12.
  for (genvar part = 0; part < caf_pkg::PARTITIONS; part++) begin : g_mask
    for (genvar sub = 0; sub < caf_pkg::LOCAL_SUBBANDS; sub++) begin : g_sub
      assign part_mask[part][sub] = cfg_mask[part + 4 * sub];
    end
  end

  caf_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .part_id        (2'd0),
    .sb_valid       (sb_valid[0]),
    .sb_sub         (sb_sub[0]),
    .sb_a           (sb_a[0]),
    .sb_b           (sb_b[0]),
    .sb_index       (sb_index[0]),
    .sb_bank        (sb_bank[0]),
    .sb_acc         (sb_acc[0]),
    .sb_first       (sb_first[0]),
    .sb_last        (sb_last[0]),
    .cfg_lag_start  (cfg_lag_start),
    .cfg_lag_stride (cfg_lag_stride),
    .cfg_mask       (part_mask[0]),
    .cin_valid      (1'b0),
    .cin_data       (45'd0),
    .cout_valid     (chain_valid[1]),
    .cout_data      (chain_data[1])
  );

  caf_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .part_id        (2'd1),
    .sb_valid       (sb_valid[1]),
    .sb_sub         (sb_sub[1]),
    .sb_a           (sb_a[1]),
    .sb_b           (sb_b[1]),
    .sb_index       (sb_index[1]),
    .sb_bank        (sb_bank[1]),
    .sb_acc         (sb_acc[1]),
    .sb_first       (sb_first[1]),
    .sb_last        (sb_last[1]),
    .cfg_lag_start  (cfg_lag_start),
    .cfg_lag_stride (cfg_lag_stride),
    .cfg_mask       (part_mask[1]),
    .cin_valid      (chain_valid[1]),
    .cin_data       (chain_data[1]),
    .cout_valid     (chain_valid[2]),
    .cout_data      (chain_data[2])
  );

  caf_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .part_id        (2'd2),
    .sb_valid       (sb_valid[2]),
    .sb_sub         (sb_sub[2]),
    .sb_a           (sb_a[2]),
    .sb_b           (sb_b[2]),
    .sb_index       (sb_index[2]),
    .sb_bank        (sb_bank[2]),
    .sb_acc         (sb_acc[2]),
    .sb_first       (sb_first[2]),
    .sb_last        (sb_last[2]),
    .cfg_lag_start  (cfg_lag_start),
    .cfg_lag_stride (cfg_lag_stride),
    .cfg_mask       (part_mask[2]),
    .cin_valid      (chain_valid[2]),
    .cin_data       (chain_data[2]),
    .cout_valid     (chain_valid[3]),
    .cout_data      (chain_data[3])
  );

  caf_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .part_id        (2'd3),
    .sb_valid       (sb_valid[3]),
    .sb_sub         (sb_sub[3]),
    .sb_a           (sb_a[3]),
    .sb_b           (sb_b[3]),
    .sb_index       (sb_index[3]),
    .sb_bank        (sb_bank[3]),
    .sb_acc         (sb_acc[3]),
    .sb_first       (sb_first[3]),
    .sb_last        (sb_last[3]),
    .cfg_lag_start  (cfg_lag_start),
    .cfg_lag_stride (cfg_lag_stride),
    .cfg_mask       (part_mask[3]),
    .cin_valid      (chain_valid[3]),
    .cin_data       (chain_data[3]),
    .cout_valid     (list_valid),
    .cout_data      (list_data)
  );

  // TOP SCAN CHAINS
  // Stitched after synthesis, so the top's own outputs are tied low here.
  assign scan_out[caf_pkg::SCAN_CHAINS-1:caf_pkg::PARTITIONS * caf_pkg::PART_CHAINS] = '0;

endmodule
