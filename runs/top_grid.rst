Top power grid
==============

Runs T1 and T2 of the table.

On the 2,690.4 x 2,017.8 um die the top's grid stage stayed in its first grid
for 30 minutes and was stopped:

::

   u_filter.u_history.u_macro VDDARRAY! band 1987.965 to 2006.860 um, Metal5 VDD strap at 1996.410 to 1998.410
   [INFO PDN-0001] Inserting grid: top

A debugger showed the generator looping in its channel repair
(``RepairChannelStraps::repairGridChannels``). Switching channel repair off
did not help. Deleting rows one at a time showed the cause: the spine's
lowest rail, at y 449.82 um, ran under the point where the TopMetal1 straps
stop short of the keep-out's obstruction, so no strap could reach it and the
repair never ended. The spine rows now start one row higher, at 453.60 um, and
the stage takes 2.3 s.

The grid as built keeps Metal1 to TopMetal1 in the north strip and the spine
(temporary obstructions cover the rest while it is generated), with TopMetal2
over the whole die landing on each partition's TopMetal1 pins (315 to 355
vias a net and partition). One Metal5 VDD strap lies inside the filter
macro's VDDARRAY! band. The stage fails if anything below TopMetal2 lies over
a partition or the keep-out, or if a partition is not reached on both nets.
check_power_grid passes on VDD and VSS. Static drop has not been measured.
