// AHB side of the clock-domain crossing.
module top_cross_hclk (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  output logic               clear_n,
  input  logic               start,               // accepted start
  input  caf_pkg::search_t   registers,
  output caf_pkg::search_t   hold,
  output logic               start_request,
  input  logic               start_acknowledge,   // from clk
  output logic               start_pending,
  input  logic               busy,                // from clk
  output logic               busy_seen,
  input  logic               done_request,        // from clk
  output logic               done_acknowledge,
  output logic               done_event           // completion of a start seen taken
);

  // CLEAR
  // hresetn acts directly, rst_n through two stages on hclk.
  caf_reset_sync u_clear (
    .clk          (hclk),
    .local_rst_n  (hresetn),
    .remote_rst_n (rst_n),
    .test_mode    (test_mode),
    .clear_n      (clear_n)
  );

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic done_seen;

  caf_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (clear_n),
    .d     (start_acknowledge),
    .q     (acknowledge_seen)
  );

  caf_sync u_done_sync (
    .clk   (hclk),
    .rst_n (clear_n),
    .d     (done_request),
    .q     (done_seen)
  );

  caf_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (clear_n),
    .d     (busy),
    .q     (busy_seen)
  );

  // HOLDING REGISTER
  // No reset, and loaded only by an accepted start.
  logic hold_clk;

  caf_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= registers;
  end

  // START HANDSHAKE
  // The request rises one cycle after the holding register is loaded, and
  // only after the acknowledge of the previous start has fallen.
  logic started;   // a start was taken and its completion is still due

  always_ff @(posedge hclk or negedge clear_n) begin
    if (!clear_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
      started <= 1'b0;
      done_acknowledge <= 1'b0;
      done_event <= 1'b0;
    end else begin
      if (start) begin
        start_pending <= 1'b1;
      end else if (start_request & acknowledge_seen) begin
        start_pending <= 1'b0;
      end

      if (start_request) begin
        start_request <= ~acknowledge_seen;
      end else begin
        start_request <= start_pending & ~acknowledge_seen;
      end

      // DONE HANDSHAKE
      done_acknowledge <= done_seen;
      done_event <= done_seen & ~done_acknowledge & started;
      if (start_request & acknowledge_seen) begin
        started <= 1'b1;
      end else if (done_seen & ~done_acknowledge) begin
        started <= 1'b0;
      end
    end
  end

endmodule
