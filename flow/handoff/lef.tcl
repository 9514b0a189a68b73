set level $::env(LEVEL)
set lef $::env(LEF)
set supply_layer $::env(SUPPLY_LAYER)
set_thread_count $::env(THREADS)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
write_abstract_lef -bloat_occupied_layers $lef

# CHECKS
# Read back from the file, so that they judge what the next level reads.
set failures 0
proc check_result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

set size {}
set pins [dict create]
set obstructions {}
set section ""
set handle [open $lef]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^  PIN\s+(\S+)} $line -> name]} {
    set section $name
    dict set pins $name use ""
    dict set pins $name shapes {}
  } elseif {[regexp {^  OBS} $line]} {
    set section OBS
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $section ni {"" OBS}} {
    dict set pins $section use $use
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "OBS"} {
      lappend obstructions [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section ne ""} {
      dict with pins $section {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  } elseif {[regexp {^END\s+} $line]} {
    set section ""
  }
}
close $handle

# OUTLINE
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
check_result [expr {[llength $size] == 2 && abs([lindex $size 0] - $die_width) < 0.001 && abs([lindex $size 1] - $die_height) < 0.001}] \
  "size $size, outline $die_width by $die_height um"

# SIGNAL PINS
# Each on the outline, and the same set as the ports of the database.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set signals {}
set edges [dict create]
set inside {}
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} continue
  lappend signals $name
  if {[llength [dict get $pin shapes]] == 0} {
    lappend inside $name
  }
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    set edge [expr {$x0 <= 0.0 ? "west" : $x1 >= $die_width ? "east" : $y0 <= 0.0 ? "south" : $y1 >= $die_height ? "north" : ""}]
    if {$edge eq ""} {
      lappend inside $name
    } else {
      dict incr edges "$edge $layer"
    }
  }
}
check_result [expr {[lsort $signals] eq [lsort $ports]}] "signal pins [llength $signals], ports [llength $ports]"
set placed [join [lmap {key count} $edges {list "$key $count"}] ", "]
check_result [expr {[llength $inside] == 0}] "signal pins on the outline ($placed), off it: [llength $inside] [lrange $inside 0 4]"

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  set layers {}
  set count 0
  if {[dict exists $pins $name]} {
    foreach shape [dict get $pins $name shapes] {
      lappend layers [lindex $shape 0]
      incr count
    }
    set layers [lsort -unique $layers]
  }
  check_result [expr {[dict exists $pins $name] && [dict get $pins $name use] eq $use && $count > 0 && $layers eq [list $supply_layer]}] \
    "$name $use pin, $count shapes on [join $layers {, }] (expected $supply_layer)"
}

# OBSTRUCTIONS
# The top's keep-out must stay blocked below TopMetal2 for the next level.
set layers [lsort -unique [lmap shape $obstructions {lindex $shape 0}]]
check_result [expr {[llength $obstructions] > 0}] "obstructions on [join $layers {, }]"
if {$level eq "caf_top"} {
  source flow/outline.tcl
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach shape $obstructions {
      lassign $shape on x0 y0 x1 y1
      if {$on eq $layer && $x0 <= $keepout_x0 + 0.001 && $y0 <= 0.001 && $x1 >= $keepout_x1 - 0.001 && $y1 >= $keepout_side - 0.001} {
        set covered 1
      }
    }
    check_result $covered [format "keep-out %.2f to %.2f by %.2f um obstructed on %s" $keepout_x0 $keepout_x1 $keepout_side $layer]
  }
}

if {$failures} {
  error "$failures LEF checks failed"
}
