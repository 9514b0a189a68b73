# CLOCK
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional use holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/caf_part_ports.sdc

# SCAN PORTS
# The top's scan pins keep 40% of the period outside (3.0 ns), and the top's
# wires to them take up to 2 ns more.
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
