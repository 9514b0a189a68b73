Top placement
=============

Runs T2 and T3 of the table.

The top's own 24,000 cells were placed in the T (north strip and spine) at
56.9% of the free rows, with scan stitched by location (two clk chains of
2,011 flops and one hclk chain of 216). The floorplan check passed 54 of 54
items and the early constraint run passed. Setup misses at the slow corner,
all in the polyphase filter's multipliers:

::

   Startpoint: u_filter.coefficient[3]$_DFF_P_
   Endpoint: u_filter.product_low[0][19]$_DFF_P_
                                    10.095   data arrival time
                                     6.715   data required time
   worst slack max -3.380
   tns max -113.9

The path is a 7 x 16 partial product of about 35 cells, and its nets carry
slews of 0.6 to 0.9 ns: the coefficient register fans out to four lanes
through buffers strung along the 130 um north strip, and the filter's cells
are spread along it. The next path, from ``product_low`` into the sum of the
two halves, misses by 3.12 ns for the same reason. A scratch session with
``repair_timing -setup`` on the placed database (T3) reached -2.958 ns and
stopped with RSZ-0062, so sizing and buffering alone will not close it.

The unplaced estimate during RTL work had given this path 0.81 ns of slack,
with wire-load parasitics that did not see the strip's length. The next steps
are a shorter multiply per stage in the filter, with one coefficient register
per lane, and a region that keeps the filter's cells next to its SRAM. Hold
before the tree misses by 0.66 ns on the SRAM's data inputs, as expected.
