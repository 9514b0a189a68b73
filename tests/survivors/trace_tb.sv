`timescale 1ns/1ps

module trace_tb;

  caf_tb bench ();

  // OUTPUT PORTS BY CLOCK
  // scan_out has no clock of its own and is traced with clk.
  logic [141:0] clk_outputs;
  logic [34:0]  hclk_outputs;

  assign clk_outputs = {bench.dut.req_valid, bench.dut.req_data, bench.dut.m_axis_tvalid, bench.dut.m_axis_tdata,
                        bench.dut.m_axis_tlast, bench.dut.scan_out};
  assign hclk_outputs = {bench.dut.hrdata, bench.dut.hreadyout, bench.dut.hresp, bench.dut.irq};

  // TRACE FILES
  int           clk_file;
  int           hclk_file;
  int           clk_cycle;                 // clk rising edges from time 0
  int           hclk_cycle;                // hclk rising edges from time 0
  logic [141:0] clk_last;
  logic [34:0]  hclk_last;

  initial begin
    string prefix;
    clk_cycle = 0;
    hclk_cycle = 0;
    if (!$value$plusargs("trace=%s", prefix)) $fatal(1, "no +trace=PREFIX given");
    clk_file = $fopen({prefix, ".clk"}, "w");
    hclk_file = $fopen({prefix, ".hclk"}, "w");
    if (clk_file == 0 || hclk_file == 0) $fatal(1, "cannot open the trace files %s.clk and %s.hclk", prefix, prefix);
  end

  // Each clock is sampled twice a cycle: at its rising edge, before the edge
  // takes effect, and at its falling edge. A line is written for the first
  // sample and for every change after it.
  always @(posedge bench.clk) begin
    clk_cycle++;
    if (clk_cycle == 1 || clk_outputs !== clk_last) $fdisplay(clk_file, "%0d rise %h", clk_cycle, clk_outputs);
    clk_last = clk_outputs;
  end

  always @(negedge bench.clk) begin
    if (clk_cycle > 0 && clk_outputs !== clk_last) $fdisplay(clk_file, "%0d fall %h", clk_cycle, clk_outputs);
    clk_last = clk_outputs;
  end

  always @(posedge bench.hclk) begin
    hclk_cycle++;
    if (hclk_cycle == 1 || hclk_outputs !== hclk_last) $fdisplay(hclk_file, "%0d rise %h", hclk_cycle, hclk_outputs);
    hclk_last = hclk_outputs;
  end

  always @(negedge bench.hclk) begin
    if (hclk_cycle > 0 && hclk_outputs !== hclk_last) $fdisplay(hclk_file, "%0d fall %h", hclk_cycle, hclk_outputs);
    hclk_last = hclk_outputs;
  end

  final begin
    $fdisplay(clk_file, "%0d end", clk_cycle);
    $fdisplay(hclk_file, "%0d end", hclk_cycle);
    $fclose(clk_file);
    $fclose(hclk_file);
  end

  // MUTATION
  `include "mutation.svh"
  `include "reach.svh"

endmodule
