# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/caf_part_ports.sdc

# SCAN PORTS
# The top's scan pins keep 40% of the period outside (16 ns), and the top's
# wires to them take up to 2 ns more. Test mode takes rst_n from its pin
# through the bypass and the fan-out to four partitions.
set_input_delay {*}$outside -max 18.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 18.0 [get_ports scan_out*]
set_input_delay {*}$outside -max 24.0 [get_ports rst_n]
