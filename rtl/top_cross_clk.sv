// Core side of the clock-domain crossing.
module top_cross_clk (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hresetn,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               start_request,       // from hclk
  input  caf_pkg::search_t   hold,                // from hclk, stable while requested
  output logic               start_acknowledge,
  input  logic               core_idle,
  output logic               take,
  output caf_pkg::search_t   settings,
  input  logic               done,
  input  logic [23:0]        done_bulk,
  output logic               done_request,
  input  logic               done_acknowledge,    // from hclk
  output logic [23:0]        result_bulk
);

  // CLEAR
  // rst_n acts directly, hresetn through two stages on clk.
  logic clear_n;

  caf_reset_sync u_clear (
    .clk          (clk),
    .local_rst_n  (rst_n),
    .remote_rst_n (hresetn),
    .test_mode    (test_mode),
    .clear_n      (clear_n)
  );

  // SYNCHRONIZERS
  logic start_seen;
  logic acknowledge_seen;

  caf_sync u_start_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (start_request),
    .q     (start_seen)
  );

  caf_sync u_done_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (done_acknowledge),
    .q     (acknowledge_seen)
  );

  // START HANDSHAKE
  // A start is taken only once the previous completion has been handed
  // over, so the AHB side sees every done before the next acknowledge.
  // done holds it off in the completion's own cycle, in which busy has
  // already fallen but done_request has not yet risen.
  logic take_now;

  assign take_now = start_seen & ~start_acknowledge & core_idle & ~done & ~done_request & ~acknowledge_seen;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      start_acknowledge <= 1'b0;
      take <= 1'b0;
    end else begin
      take <= take_now;
      if (take_now) begin
        start_acknowledge <= 1'b1;
      end else if (!start_seen) begin
        start_acknowledge <= 1'b0;
      end
    end
  end

  // SETTINGS
  // Reset by rst_n only, so that a search taken before hresetn keeps them.
  logic settings_clk;

  caf_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (take_now),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= '0;
    end else begin
      settings <= hold;
    end
  end

  // DONE HANDSHAKE
  // The result is held in its own register, so a core reset during the
  // handshake cannot change what the AHB side samples.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      done_request <= 1'b0;
    end else if (done) begin
      done_request <= 1'b1;
    end else if (acknowledge_seen) begin
      done_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      result_bulk <= done_bulk;
    end
  end

endmodule
