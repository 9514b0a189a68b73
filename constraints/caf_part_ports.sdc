# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Timing views are written without the input driver, which write_timing_model
# would otherwise count into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. The minimum
# delays of -0.5 ns stand for 5% OCV on the unshared part of the two clock
# trees that launch and capture a port path, about 5 ns of insertion on each
# side, and are repaired inside the partition so every placement gets the fix.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Subband bus and window settings, launched by the spine's registers next to
# the inner edge: 0.5 ns clock-to-output, about 200 um of buffered wire and the
# 0.15 ns tap spread come to about 1.5 ns, doubled for the spine's routing. The
# partition keeps 4.3 ns for its input registers and their hold delay.
set spine_inputs [get_ports {sb_* cfg_* part_id* rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 3.0 $spine_inputs
set_input_delay {*}$outside -min -0.5 $spine_inputs

# Candidate link, flop to flop across the 30 um channel with no logic. The
# input and output budgets add up to the period less setup uncertainty plus the
# channel's 0.1 ns, so the two partitions' halves always close the link.
set_input_delay {*}$outside -max 3.7 [get_ports cin_*]
set_input_delay {*}$outside -min -0.5 [get_ports cin_*]
set_output_delay {*}$outside -max 3.7 [get_ports cout_*]

# The downstream minimum input delay assumes data leaves no earlier than the
# mean clock arrival.
set_output_delay {*}$outside -min 0.0 [get_ports cout_*]

# Scan ports run straight to the top's scan pins. Their maximum delays
# follow the period and are set in each mode's constraints. The top's scan
# pins have a minimum input delay of 0.0 ns and only wire and buffers follow,
# so scan_in needs no OCV allowance below zero.
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
