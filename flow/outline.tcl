# OUTLINE
# Estimate until RTL freeze fixes the die at 52% utilization of the top core.
# First synthesis, at four lanes, gave 290,600 um2 of cells per partition and
# about 390,000 um2 at the top; scan, repair and the tree add about a quarter,
# so the placed cells come to about 2.09 mm2. Three lanes take the partition
# to 255,000 um2, which leaves this estimate on the safe side until freeze. With 733,674 um2 of SRAM that asks for a core
# of 5.43 mm2, a 4:3 die of about 2,690 x 2,018 um.
set die_width 2690.4
set die_height 2017.8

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
