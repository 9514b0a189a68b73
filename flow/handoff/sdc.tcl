source flow/handoff/slack.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)
set_thread_count $::env(THREADS)

read_db $::env(ODB)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# CONSTRAINTS
# Read after the parasitics, as sign-off reads them. With all corners loaded,
# each budget counts from the register nearest the mean clock arrival at every
# corner at once.
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $::env(SDC_OUT)

# SLACK
# The check compares these with its own session on the written file.
set handle [open $::env(SLACK_OUT) w]
foreach line [slack_lines $corners] {
  puts "worst slack $line"
  puts $handle $line
}
close $handle
