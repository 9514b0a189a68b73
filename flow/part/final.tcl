source flow/part/setup.tcl
source flow/part/check.tcl
read_db $part_dir/6_route.odb
read_libraries {slow fast}
# The constraints measure the port budgets from the built tree.
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
check_antennas
global_connect
run_checks {{check_macros 1} check_supplies}

# OUTPUTS
# Written ahead of the extraction, which drops the router's patches.
write_db $part_dir/6_final.odb
write_def $part_dir/6_final.def
write_verilog $part_dir/6_final.v
save_image -resolution 1.0 $part_dir/6_final.png

# EXTRACTION
set ::env(EXTRACT_DB) $part_dir/6_final.odb
set ::env(EXTRACT_OUT) $part_dir/6_final
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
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
