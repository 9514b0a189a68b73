source flow/part/setup.tcl
source flow/part/check.tcl
read_db $part_dir/6_route.odb
read_libraries {slow fast}
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
check_antennas
global_connect
run_checks {{check_macros 1} check_supplies}

# EXTRACTION
# The kit's flow rules give the typical view. The slow corner takes resistance and
# capacitance 11% up and the fast corner 11% down, for max and min RC.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $part_dir/6_final_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $part_dir/6_final_slow.spef
set down [expr {0.89 / 1.11}]
adjust_rc -res_factor $down -cc_factor $down -gndc_factor $down
write_spef $part_dir/6_final_fast.spef
read_spef -corner slow $part_dir/6_final_slow.spef
read_spef -corner fast $part_dir/6_final_fast.spef

# REPORTS
proc slack_ns {corner kind side} {
  set scene [sta::find_scene $corner]
  if {$kind eq "worst"} {
    return [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
  }
  return [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
}

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3
  puts [format "final %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [slack_ns $corner worst max] [slack_ns $corner total max] [slack_ns $corner worst min] [slack_ns $corner total min]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# OUTPUTS
write_db $part_dir/6_final.odb
write_def $part_dir/6_final.def
write_verilog $part_dir/6_final.v
save_image -resolution 1.0 $part_dir/6_final.png
