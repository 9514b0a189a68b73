# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram.lef
set part_lef $::env(PART_LEF)

# CORNERS
# Slow and fast, with the partition views of the same corner. The SRAM's fast
# view is characterized at -55 C, the cells' at -40 C.
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib \
             $::env(PART_LIB_SLOW)] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib \
             $::env(PART_LIB_FAST)]]

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  set ::corners_defined 1
  dict for {corner files} $::corner_libs {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_lef $::part_lef
  read_libraries
}

# PARASITICS
# Per-layer values of the kit's flow, with the Metal1 capacitance made
# positive. With the corners defined, each corner's values are scaled as the
# extraction scales them (resistance and capacitance 11% up at the slow
# corner, 11% down at the fast one), so that the estimates of placement, tree
# and global route are measured against the same wires as the routed
# database.
set corner_rc_factor [dict create slow 1.11 fast 0.89]
proc set_parasitics {} {
  if {[info exists ::corners_defined]} {
    dict for {corner factor} $::corner_rc_factor {
      set_rc_values $factor [list -corner $corner]
    }
  } else {
    set_rc_values 1.0 {}
  }
}

proc set_rc_values {factor corner_args} {
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
    TopMetal1 1.28E-05 1.11E-04
  } {
    # TopMetal1 at its minimum width of 1.64 um, from the technology LEF.
    set_layer_rc -layer $layer -resistance [expr {$resistance * $factor}] \
      -capacitance [expr {$capacitance * $factor}] {*}$corner_args
  }
  foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -via $via -resistance [expr {$resistance * $factor}] {*}$corner_args
  }
  set_wire_rc -signal -resistance [expr {2.07259E-03 * $factor}] -capacitance [expr {1.73072E-04 * $factor}] {*}$corner_args
  # The top's routed clock nets in C4 ran 45% on Metal4, 14% each on Metal2,
  # Metal3 and Metal5, and 12% on TopMetal1, about 1.0 ohm/um on average. The
  # default clock value of 2.5 ohm/um made the long tree nets look slow, so
  # the padding that balanced the leaves overshot once routed (spread 0.744 ns
  # routed against 0.489 ns estimated in C4).
  set_wire_rc -clock -resistance [expr {1.0E-03 * $factor}] -capacitance [expr {1.44812E-04 * $factor}] {*}$corner_args
}

# Cells that no repair or placement step may pick.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Setup repair can string dozens of buffers along one side path and then fail
# on it. Every rebuffer fed by another rebuffer is taken out again, which
# leaves at most one on each path.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  puts "rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}
