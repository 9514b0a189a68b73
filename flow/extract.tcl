# Parasitics of a routed database, in a session of its own: extraction drops
# the router's patches from the database it runs on, so the flow's own
# session must never extract.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(EXTRACT_DB)
set output $::env(EXTRACT_OUT)

# The kit's flow rules give the typical view. The slow corner takes
# resistance and capacitance 11% up and the fast corner 11% down, for max
# and min RC.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef ${output}_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef ${output}_slow.spef
set down [expr {0.89 / 1.11}]
adjust_rc -res_factor $down -cc_factor $down -gndc_factor $down
write_spef ${output}_fast.spef

# With EXTRACT_MARGIN (a fraction such as 0.9), a further slow-corner file
# whose resistance and capacitance are the slow corner's divided by it: a
# pin within that fraction of its capacitance or slew limit breaks the limit
# there, so that repair keeps the margin against sign-off's own extraction.
if {[info exists ::env(EXTRACT_MARGIN)]} {
  set up [expr {1.11 / $::env(EXTRACT_MARGIN) / 0.89}]
  adjust_rc -res_factor $up -cc_factor $up -gndc_factor $up
  write_spef ${output}_margin.spef
}
