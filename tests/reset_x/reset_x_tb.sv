`timescale 1ns/1ps

module reset_x_tb;

  reg         clk;
  reg         rst_n;
  reg         s_axis_tvalid;
  reg  [47:0] s_axis_tdata;
  reg         s_axis_tuser;
  wire        req_valid;
  wire [63:0] req_data;
  reg         req_ready;
  wire        m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  reg         m_axis_tready;
  reg         hclk;
  reg         hresetn;
  reg         hsel;
  reg  [11:0] haddr;
  reg  [1:0]  htrans;
  reg         hwrite;
  reg  [2:0]  hsize;
  reg  [31:0] hwdata;
  reg         hready;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  reg         scan_en;
  reg         test_mode;
  reg  [10:0] scan_in;
  wire [10:0] scan_out;

  integer errors;
  integer checks;
  bit     checking;

  caf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #3.137;
    forever #10 hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  task check_outputs(input [8*8-1:0] domain);
    begin
      checks = checks + 1;
      if (^{req_valid, m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20) $display("RESET_X FAIL at %0.3f ns (%0s): req_valid %b m_axis_tvalid %b m_axis_tlast %b",
                                  $realtime, domain, req_valid, m_axis_tvalid, m_axis_tlast);
      end
      if (^{hreadyout, hresp, irq} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20) $display("RESET_X FAIL at %0.3f ns (%0s): hreadyout %b hresp %b irq %b",
                                  $realtime, domain, hreadyout, hresp, irq);
      end
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge hclk) if (checking) check_outputs("hclk");

  // STIMULUS
  integer pair;

  initial begin
    errors = 0;
    checks = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 48'h0;
    s_axis_tuser = 1'b0;
    req_ready = 1'b1;
    m_axis_tready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 11'h0;

    // both resets from time zero, released on their own clocks
    repeat (5) @(posedge hclk);
    #2 hresetn = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    checking = 1'b1;

    // known pairs, one every 5 cycles, a frame start on the first
    for (pair = 0; pair < 400; pair = pair + 1) begin
      @(posedge clk);
      #1;
      s_axis_tvalid = 1'b1;
      s_axis_tuser = (pair == 0);
      s_axis_tdata = {$random, $random};
      @(posedge clk);
      #1;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      repeat (3) @(posedge clk);
    end

    if (checks < 1000) begin
      $display("RESET_X FAIL: only %0d checks made", checks);
      errors = errors + 1;
    end
    if (errors == 0) $display("RESET_X PASS: %0d checks of req_valid, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, irq", checks);
    else $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
