# Worst slack at each corner and side, over all paths and over port paths:
# lines of corner, side, paths and nanoseconds.
proc slack_lines {corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend lines [format "%s %s all %.4f" $corner $side [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
      foreach {paths option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
        set ends [find_timing_paths -path_delay $side -corner $corner $option $ports -group_path_count 1 -endpoint_path_count 1]
        set worst none
        if {[llength $ends]} {
          set worst [format %.4f [expr {[tcl::mathfunc::min {*}[lmap end $ends {$end slack}]] * 1e9}]]
        }
        lappend lines "$corner $side $paths $worst"
      }
    }
  }
  return $lines
}
