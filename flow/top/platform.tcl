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
# Per-layer values of the kit's flow, with the Metal1 capacitance made positive.
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  # TopMetal1 at its minimum width of 1.64 um, from the technology LEF.
  set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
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
