Filter split, RTL freeze and the first routed partition
=======================================================

Runs T4, T5, P5, P6 and H1 of the table.

Filter multiplier
-----------------

The placed top missed by 3.38 ns in the filter's 7 x 16 partial products
(T2). Each lane now forms three 4 x 16 partial products and sums them in the
next cycle, and each lane has its own coefficient register, so one register
drives 48 partial-product inputs instead of 192. Synthesis merged the four
copies at first, so flops whose output carries ``keep`` in the RTL are now
marked keep before the generic passes.

The flow frees ``scan_en`` and ``test_mode`` so that shift paths get hold
repair, and it used to time them at the 7.5 ns core period. They change only
between shift and capture, so the flow bounds them by the 40 ns shift period.
Placement also runs a setup repair after its design repair.

========================= ============ ============
Run                       WNS (ns)     TNS (ns)
========================= ============ ============
T2, 7 x 16 products       -3.380       -113.9
T4, 4 x 16 products       +0.006       0
T5, frozen die            -0.023       -0.023
========================= ============ ============

RTL freeze and die
------------------

At freeze the placed partition held 324,400 um2 of cells and the top
522,100 um2. With 733,674 um2 of SRAM, 52% of the core asks for 4.91 mm2,
so the die went from 2,690.4 x 2,017.8 um to 2,577.6 x 1,933.2 um and each
partition to 1,038.72 x 873.18 um. The top's T is then 59.7% full (T5).

Partition route
---------------

At a placement density of 0.65 instead of 0.94 the merge logic no longer
packs under the link pins, and the first global route had no overflow. The
detailed route took 9 minutes on 4 threads with no violation and left 3
antenna violations, so the route stage now repeats antenna repair with the
fill taken out, and routes again. A timing ECO on extracted parasitics
follows in the same session. Started from the saved database in a new
session, the router stopped on wires it read back as non-orthogonal
(DRT-1010, a known router fault), so the ECO stays in the routing session.

The first full sign-off run of the partition (P5) passed lock, design, size,
constrained, exceptions, sdc, bench, coverage, mutants, lvs, grid, power, ir,
placement, macros, antenna, equiv, rtl, gatesim and crossings, and showed
four faults of the flow:

- Setup -0.80 ns on ``cin_data`` and recovery -0.99 ns on ``rst_n``. The
  route and final stages read the constraints before marking the tree as
  built, so the port budgets counted from an ideal clock, 1.4 ns early. The
  flow saw +0.12 ns, and hold repair put up to five delay cells on the link
  inputs. The stages now mark the tree as built before the constraints.
- 19,700 minimum-area markers on Metal2 to Metal4. Extraction drops the
  router's patches from the database it runs on, and the final stage wrote
  the database after extracting. Extraction now runs in a session of its
  own, and every stage writes its database before it.
- 48 ports without a buffer, and 8 pins over their capacitance limit (SRAM
  outputs at 64 fF). Placement now buffers every port, and the ECO repairs
  slew and capacitance with 20% margin before timing.
- ``test_mode`` is unread in the partition, which has no reset to bypass. It
  is listed as allowed, with that reason.

H-tree
------

The clock tree stage (H1, on the T5 placement with views from the P5
partition) places the trunk in the west slot, a buffer pair at the H centre,
the bar and both legs, and one tap buffer beside each partition. All four
branches are mirrors. The top's own registers hang on a fifth branch, which
the tree builder builds from a temporary clock at its root; leaf nets more
than 0.55 ns early get a buffer in front of their registers, and the tap
branches get delay buffers until the partitions' mean insertion matches the
top's.

========================================== ========== ==========
Figure                                      Slow       Fast
========================================== ========== ==========
tap arrival spread                          0.001 ns   0.001 ns
insertion, pin to any register (max)        3.956 ns   2.135 ns
skew across the clk domain                  0.572 ns   0.555 ns
========================================== ========== ==========

Setup after the tree missed by 0.5 to 1.9 ns on ``rst_n``, which reached the
partitions and the spine straight from the pin with 40% of the period spent
outside. Every unit behind the input capture now leaves reset one clk edge
after the pin, from a register of its own (one for the top, one for each
partition), with assertion still asynchronous and test mode taking the pin
directly. The bench and the four-state reset simulation pass with it.

Partition sign-off
------------------

P6 rebuilt the partition with the tree marked as built before the
constraints and extraction in its own session. Slack, drc and routing then
failed only on what the flow had not yet touched:

- Recovery -0.079 ns from ``rst_n``, through two hold delay cells and six
  levels of ``sg13g2_buf_1`` that design repair built. Timing repair leaves
  recovery paths alone, so placement now makes every buffer of the reset's
  tree a ``sg13g2_buf_4`` (30 buffers).
- SRAM outputs at up to 136 fF against their 64 fF limit and one SRAM input
  at 0.69 ns of slew against 0.6 ns. Design repair reports these pins but
  adds no buffer at a macro pin, even on the routed database, so placement
  now puts a buffer beside every SRAM pin whose net reaches beyond 40 um
  (218 buffers).

P7 then passed 23 checks at sign-off. Slack, electrical, routing and drc
failed only on their stale pending rows, which were then removed:

::

   FAIL  slack        42 of 43 items passed, 43 s
           fail pending/*: nothing fails under the pending row caf_part:slack: remove the row
   FAIL  clocks       8 of 10 items passed, 90 s
           fail slew/func/typ_1p20V_25C: 160.67 ps (at most 150), a_sample[2]$_DFF_P_/CLK; 1 of 2442 pins over
   PASS  lvs          12 of 12 items passed, 238 s
   figures: ... setup_slack_ns=0.12809 hold_slack_ns=0.048156 ...

The flow's own final report showed -0.115 ns where sign-off measured
+0.128 ns, so the flow is now on the safe side. The clock slew miss is one
leaf cluster with a long wire, and it stays pending.

Top route
---------

The first global routes of the top after its tree (on a tree built from e8c4e34)
detoured short filter nets by up to 4 ns with Metal2 and Metal3 at 35% and
50% of their tracks, and setup read -4.2 ns. At 70% on both the same tree
read -1.4 ns. Setup repair in the route stage then strung 40 ``rebuffer``
cells on one filter path and took it from -0.77 to -2.12 ns. Chains of
rebuffers are removed after repair in the tree stage, but ``remove_buffers``
crashes inside an open incremental route, so the route stages repair by
sizing and pin swaps only. T6 reached global route at -0.783 ns with no
overflow. The detailed routing stage (both routes, the antenna rounds and
the ECO) took 29 minutes on 8 threads and left no violation. The ECO resized
or added 47 cells, and the final extraction read -0.587 ns at slow with hold
met.

Top sign-off and own checks
---------------------------

R1 is the first full sign-off run of the top, on the routed T6 database.

::

   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.56259 ns (at least 0), m_axis_tready to
           u_schedule.u_list_gate.u_cell/GATE; 6 of 9173 endpoints miss, by 1.476 ns in all
   OPEN  routing      5 of 6 items passed
           fail shorts: 1 shorts: VDD to VSS on Metal5 at 29.400 1833.025 um
   OPEN  rtl          5 of 6 items passed
           fail registers: 180 of 4451 registers' next states differ from the RTL:
           u_schedule.list[2][0], ...

- The short is the grid's. The Metal1-to-TopMetal1 via stacks of the top
  grid leave Metal5 pads (DRCFILL) of VDD on the VSS straps of the separate
  Metal5 grid: 460 of 3,151 such pads overlap a strap. LVS reports the same
  short at a cell in the north strip. Removing those pads and their 920 vias
  in the final stage (run R2) cleared routing, but cut 1,387 cells off VDD
  (grid and lvs opens, 30.9% drop on VSS at ir), so that repair was taken
  out again. The grid stage has to keep the stacks off the other supply's
  straps.
- The list registers are still behind their clock gate in the final netlist
  (traced through the tree to ``u_schedule.u_list_gate``), gatesim runs the
  bench on that netlist and passes, and equiv passes. Why the rtl check sees
  different next states is not found yet.
- Structure first listed 27 constant outputs and 11 unread inputs. They are
  the reserved zero fields of the candidate and request beats, unused
  register bits and the ignored AHB address and transfer bits, and are now
  listed with those reasons. The crossings between clk and hclk got their
  entries (handshake synchronizers, both reset synchronizers, and the two
  held words). Both checks passed in a run of their own.

The own checks ran on the final netlists and parasitics:

============================== ============= ============= ==========
Figure                          Slow          Fast          Target
============================== ============= ============= ==========
flat setup WNS, func            -0.587 ns     +1.990 ns     0
flat hold WNS, func             +0.066 ns     +0.023 ns     0
tap arrival spread              0.017 ns      0.005 ns      0.15 ns
insertion, pin to any register  4.073 ns      1.560 ns      5.1 ns
skew across both levels         0.815 ns      0.216 ns      0.7 ns
hold buffers, top               2.00%                       10%
scan flush                      11 of 11 chains pass
============================== ============= ============= ==========

The flat setup miss is the filter accumulator (a 28-bit add with its enable
in one cycle). The skew miss comes from the partition registers arriving
from 3.26 ns while the top's registers arrive up to 4.07 ns at slow.

The drc check of R1 did not finish: the run was stopped when the grid repair
was tried, and the drc run of its own on the restored GDS was still running
when this record was written.

Up to this record the repository also held a ``build`` link, so every CI run
reused the build folder it pointed to. The link is no longer committed, and
a CI run from a clean clone now starts from an empty build folder.
