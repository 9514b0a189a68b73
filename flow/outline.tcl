# OUTLINE
# Fixed at RTL freeze so that the placed cells of both levels and the 13 SRAMs
# fill 52% of the top core. The placed partition holds 324,400 um2 of cells and
# the top 522,100 um2, 1.82 mm2 in all with scan, ties and placement repair.
# With 733,674 um2 of SRAM that asks for a core of 4.91 mm2, a 4:3 die of
# 2,577.6 x 1,933.2 um.
set die_width 2577.6
set die_height 1933.2

# KEEP-OUT
# Square of one sixth of the die width, centred on the south edge.
set keepout_side [expr {$die_width / 6.0}]
set keepout_x0 [expr {($die_width - $keepout_side) / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_side}]

# SPINE AND PARTITIONS
set trunk_slot 25.0
set spine_width [expr {$keepout_side + 2.0 * $trunk_slot}]
set north_strip 130.0
set side_channel 30.0
set edge_margin 10.0
set part_width [expr {floor((($die_width - $spine_width) / 2.0 - $edge_margin) / 0.48) * 0.48}]
set part_height [expr {floor((($die_height - $north_strip - $side_channel) / 2.0 - $edge_margin) / 3.78) * 3.78}]
