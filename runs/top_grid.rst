Top power grid
==============

Run T1 of the table.

On the 2,690.4 x 2,017.8 um die the top's grid stage stayed in its first grid
for 30 minutes and was stopped:

::

   u_filter.u_history.u_macro VDDARRAY! band 1987.965 to 2006.860 um, Metal5 VDD strap at 1996.410 to 1998.410
   [INFO PDN-0001] Inserting grid: top

The grid then spread Metal1 rails, Metal5 and TopMetal1 straps over the whole
die, with the four partitions and the keep-out as obstacles. The partition
flow had met the same with full-length Metal5 straps, where the generator
crashed after 17 minutes, and it now keeps Metal5 straps only over its SRAMs.
The fix is to build the top's lower grid only over its own region, the north
strip and the spine, and to keep TopMetal2 over the whole die.
