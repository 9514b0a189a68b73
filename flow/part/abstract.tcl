source flow/part/setup.tcl
set corner $::env(CORNER)
set source $::env(PART_ABSTRACT_FROM)
set views $part_dir/views
file mkdir $views

# One corner a session, so each view keeps its own clock-to-output.
read_db $part_dir/$source.odb
read_libraries [list $corner]

# The views take both modes' arcs, so the scan enable stays free, and no input
# driver, which write_timing_model would count into every arc.
set timing_view 1
# After the tree, the constraints measure the port budgets from it.
if {$source ni {2_floorplan 3_pdn 4_place}} {
  set ::clock_tree_built 1
}
read_flow_constraints
set_parasitics
if {$source eq "6_final"} {
  read_spef $part_dir/6_final_$corner.spef
} elseif {$source ne "2_floorplan"} {
  estimate_parasitics -placement
}

write_timing_model -library_name caf_part_$corner -cell_name caf_part $views/caf_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/caf_part.lef
}
