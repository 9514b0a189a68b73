# Worst setup paths of caf_top at the slow corner, functional mode, split
# into cell delay, wire delay and the launch and capture clock arrivals.
#
#   ODB      database to time
#   SPEF     extracted slow-corner parasitics; without it, the parasitics are
#            estimated from the placement (or from the global route when
#            ESTIMATE=global_routing and the database holds its guides)
#   ENDPOINTS file of endpoint pins to report, one a line; without it, the
#            COUNT worst endpoints are reported and their pins written to
#            OUT.endpoints
#   OUT      table to write (tab-separated, one path a line)
#
# Run with openroad -no_init -exit, PART_LEF and PART_LIB_* set as for the
# top's stages.
source flow/top/platform.tcl
read_db $::env(ODB)
read_libraries
set ::clock_tree_built 1
read_sdc constraints/caf_top_func.sdc
set_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
  set source extracted
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
  read_guides [file rootname $::env(ODB)].guide
  estimate_parasitics -global_routing
  set source global_route
} else {
  estimate_parasitics -placement
  set source placement
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]

proc report_text {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {input_pin} -digits 3 {*}$args
  return [sta::redirect_string_end]
}

proc location {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    return "-"
  }
  set inst [[sta::sta_to_db_pin $pins] getInst]
  set box [$inst getBBox]
  return [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# One path of report_checks' text: cell and wire delay of the data path
# (clock-to-output counts as cell delay), and the clock arrivals at the
# launching and capturing registers.
proc parse_path {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {(-?[\d.]+)\s+slack} $text -> slack] ||
      ![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $text -> crpr]} {
    error "path not parsed:\n$text"
  }
  set cell 0.0
  set wire 0.0
  set launch ""
  set capture ""
  set phase launch_clock
  set end_pin ""
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set phase capture_clock
      continue
    }
    if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time pin]} continue
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$phase eq "launch_clock"} {
      if {$instance eq $start || $pin eq $start} {
        set launch $time
        set phase data
      }
    } elseif {$phase eq "data"} {
      set end_pin $pin
      set pins [get_pins -quiet $pin]
      if {![llength $pins]} {
        # A port.
        set wire [expr {$wire + $delay}]
      } elseif {[get_property $pins direction] eq "output"} {
        set cell [expr {$cell + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
    } elseif {$phase eq "capture_clock" && $instance eq $end} {
      set capture $time
    }
  }
  if {$launch eq "" || $capture eq ""} {
    error "clock arrivals not parsed for $start -> $end"
  }
  return [list $end_pin $start $slack $cell $wire $launch $capture $crpr]
}

set rows {}
if {[info exists ::env(ENDPOINTS)]} {
  set channel [open $::env(ENDPOINTS)]
  foreach pin [split [string trim [read $channel]] \n] {
    lappend rows [parse_path [report_text -to [get_pins $pin]]]
  }
  close $channel
} else {
  set text [report_text -path_group clk -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set starts [regexp -all -indices -inline {Startpoint:} $text]
  for {set i 0} {$i < [llength $starts]} {incr i} {
    set from [lindex $starts $i 0]
    set to [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}] 0] - 1 : "end"}]
    lappend rows [parse_path [string range $text $from $to]]
  }
  set channel [open $::env(OUT).endpoints w]
  foreach row $rows {
    puts $channel [lindex $row 0]
  }
  close $channel
}
if {![llength $rows]} {
  error "no paths reported"
}
set channel [open $::env(OUT) w]
puts $channel "# source $source, database $::env(ODB)"
puts $channel "endpoint\tstartpoint\tslack\tcell\twire\tlaunch\tcapture\tcrpr\tstart_xy\tend_xy"
foreach row $rows {
  lassign $row end_pin start slack cell wire launch capture crpr
  puts $channel [join [list $end_pin $start $slack [format %.3f $cell] [format %.3f $wire] $launch $capture $crpr \
    [location $start/CLK] [location $end_pin]] \t]
}
close $channel
puts "path table: [llength $rows] paths ($source) in $::env(OUT)"
