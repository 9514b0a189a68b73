Partition clock tree and first global route
===========================================

Runs C1 and G1 of the table.

The partition's tree runs from the tap at mid-height on the east edge, with
clusters of 8 (the kit's fanout limit), a buffer every 100 um and trees behind
the four clock gates. Each SRAM's clock pin is taken off the tree's input and
given its own buffer, aimed 0.1 ns ahead of the flops at its pins. After setup
and hold repair at both corners:

============================= ======================= =======================
Figure                        Slow                    Fast
============================= ======================= =======================
insertion, min / mean / max   1.21 / 1.39 / 1.59 ns   0.57 / 0.64 / 0.74 ns
register arrival spread       0.39 ns                 0.17 ns
setup WNS                     +0.087 ns               +2.269 ns
hold WNS                      +0.182 ns               +0.020 ns
============================= ======================= =======================

Hold repair added 433 cells of 7,122 um2, 2.1% of cell area. The history
SRAM's clock arrives 0.026 ns after the mean of its flops instead of ahead,
and fast hold (+0.020 ns) is under the 0.03 ns margin that the repair aimed at.

The first global route (G1) overflowed 470 edges although overall use was
23%. Every overflow lies at x 800 to 1,085 um, y 700 to 918 um, where the
merge logic sits under the candidate-link pins: the placer packs to a target
density of 0.94, so that corner is nearly full while the block is at 50%.
With the closing notes' layer adjustments, slow setup fell to -2.43 ns. With
Metal4 and Metal5 at full capacity the route had no overflow before the port
antenna diodes and 25 edges with them, and setup was -1.0 ns on a weakly
buffered select net into the upstream list. Detailed routing was not
started. The next run places at a lower target density with padding in the
north-east corner, and takes the route stage from there.
