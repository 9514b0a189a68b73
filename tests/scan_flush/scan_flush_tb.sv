`timescale 1ns/1ps

module scan_flush_tb;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg  [10:0] scan_in = '0;
  wire [10:0] scan_out;

  caf_top u_chip (
    .clk(clk), .rst_n(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tdata(48'd0), .s_axis_tuser(1'b0),
    .req_valid(), .req_data(), .req_ready(1'b0),
    .m_axis_tvalid(), .m_axis_tdata(), .m_axis_tlast(), .m_axis_tready(1'b0),
    .hclk(hclk), .hresetn(1'b1),
    .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd0),
    .hwdata(32'd0), .hready(1'b1), .hrdata(), .hreadyout(), .hresp(), .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  string       stimulus_path;
  string       response_path;
  int          stimulus;
  int          response;
  int          cycles;
  reg   [10:0] bits;

  // SHIFT
  // Both clocks run in phase at the 25 MHz shift rate. The outputs are
  // written just before the rising edge that takes the next input bit.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
      $fatal(1, "SCAN_FLUSH FAIL: +stimulus= and +response= are needed");
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0)
      $fatal(1, "SCAN_FLUSH FAIL: cannot open %s or %s", stimulus_path, response_path);

    #40;
    cycles = 0;
    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      scan_in = bits;
      #10;
      $fwrite(response, "%b\n", scan_out);
      clk = 1'b1;
      hclk = 1'b1;
      #20;
      clk = 1'b0;
      hclk = 1'b0;
      #10;
      cycles++;
    end
    $fclose(response);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
