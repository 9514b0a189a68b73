set level $::env(LEVEL)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session, so each view keeps its own clock-to-output.
read_db $::env(ODB)
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_spef $::env(SPEF_[string toupper $corner])

# CONSTRAINTS
# The top's constraints have no switch for timing views, so set_driving_cell
# is skipped while they are read: write_timing_model would count the input
# driver into every arc.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {
  incr ::drivers_skipped
}
set drivers_skipped 0
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
puts "driving cells skipped: $drivers_skipped"

# Scan enable is left free as in the top's flow, so the view carries its
# arcs. Test mode stays at 0.
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(LIB_OUT)
