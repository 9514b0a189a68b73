Lane count and partition outline
================================

Runs S1, S2, P1, P2 and P3 of the table.

The first placement of ``caf_part`` (P1) used the first outline estimate,
873.12 x 725.76 um, taken from 86,000 cells at 13 um2. It met setup with
0.173 ns to spare but filled the core:

::

   Design area 536536 um^2 86% utilization.

Flops alone, 2,642 of them at 63.5 um2 with scan, took 168,000 um2, and
repair added 2,306 buffers. A core at 86% leaves no room for the clock tree,
hold repair or routing. The cells are larger than the estimate assumed (about
14.5 um2 a cell after synthesis), so the die was redrawn from the synthesized
areas: 290,600 um2 a partition and about 390,000 um2 at the top, a quarter
more for scan, repair and the tree, plus 733,674 um2 of SRAM, at 52% of the
core. That gives a 4:3 die of 2,690.4 x 2,017.8 um and a partition outline of
1,085.76 x 918.54 um. P2 placed the same netlist there at 54%.

The specification sets ``LANES``, 3 or 4, to come nearest 17,000 cells a
partition at the first synthesis. The same synthesis script counted, without
buffers and ties:

========== ======== ============
LANES      Cells    Area (um2)
========== ======== ============
4          20,105   290,577
3          16,995   254,975
========== ======== ============

so ``LANES`` is 3 and the grid has 48 lags. P3 placed the three-lane
partition on the same outline at 50%, with 0.39 ns of setup slack. Its worst
path runs from the A sample register into a lane's 8x8 products:

::

   Startpoint: a_sample[15]$_DFF_P_
   Endpoint: g_lane[0].u_lane.product_ii[14]$_DFF_P_
                                     0.417   slack (MET)

The outline stays an estimate until RTL freeze, where the placed areas of
both levels fix it. At three lanes it is on the safe side. Not checked yet:
global routing, congestion and hold after the clock tree.
