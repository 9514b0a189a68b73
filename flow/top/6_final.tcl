source flow/top/platform.tcl
source flow/outline.tcl
source flow/part/check.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
read_libraries
# The constraints measure the port budgets from the built tree.
set ::clock_tree_built 1
read_sdc constraints/caf_top_func.sdc
set block [ord::get_db_block]
set output [file rootname $::env(OUTPUT_DB)]

# CHECKS
check_placement -verbose
check_antennas
global_connect
run_checks {{check_macros 1} check_supplies}

# OUTPUTS
# Written ahead of the extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog $output.v
save_image -resolution 1.0 $output.png

# EXTRACTION
set ::env(EXTRACT_DB) $output.odb
set ::env(EXTRACT_OUT) $output
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow ${output}_slow.spef
read_spef -corner fast ${output}_fast.spef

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
