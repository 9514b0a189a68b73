# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Scan enable and test mode are static within a mode.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $scan_enable [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set clocked_inputs [get_ports {rst_n s_axis_* req_ready m_axis_tready hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in* scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clocked_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# CLK: SAMPLE STREAM, WINDOW REQUEST, CANDIDATE STREAM
set_input_delay {*}$core -min 0.0 [get_ports s_axis_*]
set_input_delay {*}$core -max 3.4 [get_ports s_axis_*]
set_input_delay {*}$core -min 0.0 [get_ports req_ready]
set_input_delay {*}$core -max 3.0 [get_ports req_ready]
set_output_delay {*}$core -min 0.0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max 3.0 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_input_delay {*}$core -max 3.75 [get_ports m_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core -max 3.75 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# The core reset is released synchronously to clk, so recovery and removal
# are timed against it, with 40% of the period outside.
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports rst_n]

# HCLK: AHB-LITE AND INTERRUPT
set_input_delay {*}$bus -min 0.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$bus -max 9.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$bus -min 0.0 [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$bus -max 9.0 [get_ports {hrdata* hreadyout hresp irq}]

# The AHB reset is released synchronously to hclk, with the bus's 9.0 ns
# outside.
set_input_delay {*}$bus -min 0.0 [get_ports hresetn]
set_input_delay {*}$bus -max 9.0 [get_ports hresetn]

# SCAN
# Chains 0 to 9 are in the clk domain, chain 10 in the hclk domain. The tester
# gets 40% of the period on each side.
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
# Scan enable and test mode are held by case analysis in either mode. The
# delays time them once the flow frees them, against clk only: the crossing
# bound of 7.5 ns to clk cannot hold an hclk delay of 8 ns.
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[10]}]
set_input_delay {*}$bus -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[10]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[10]}]
set_output_delay {*}$bus -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[10]}]

# CROSSINGS
# clk and hclk are asynchronous. Every crossing passes a two-stage synchronizer
# or is held data qualified by one, so each path is bounded by the period of
# its destination clock instead of being cut, and hold is not checked.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Each reset port enters the other domain's reset synchronizer. Its bound adds
# the port's external delay to the destination period, since the crossing
# bound alone cannot cover the port's external delay (9.0 ns on hresetn, 40%
# of the core period on rst_n).
set_max_delay [expr {$clk_period + 9.0}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_max_delay [expr {$hclk_period + 0.4 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
