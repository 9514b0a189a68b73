Emmental-CAF integration notes
==============================

``caf_top`` is delivered as one hard macro in IHP SG13G2. It holds four
hardened ``caf_part`` instances, 13 SRAMs, the front end and the AHB-Lite
registers, and runs on two asynchronous clocks, ``clk`` at 133.33 MHz and
``hclk`` at 50 MHz. The behaviour at the ports is specified in the interface
note and is not repeated here.

Positions and layers are read from the routed top of run R5 (commit d6af673,
built with partition P9). The floorplan, pin and power scripts have not
changed since then, so they also hold for the current flow. Timing, IR drop
and scan figures name the run that measured them. The design is not signed
off (see "Known limits").

Outline and orientation
-----------------------

The die is 2,577.6 x 1,933.2 um (4.983 mm2) with its origin at the lower left
corner. The size was fixed at RTL freeze and is derived in the plan,
Floorplan. The core runs from (9.60, 7.56) to (2,568.00, 1,924.02) um.

=========== ============ =========== ==========================================
Instance    Quadrant     Orientation Box in R5 (um)
=========== ============ =========== ==========================================
``u_part0`` south-west   R0          (9.60, 7.56) to (1,048.32, 880.74)
``u_part1`` north-west   MX          (9.60, 910.56) to (1,048.32, 1,783.74)
``u_part2`` north-east   R180        (1,529.28, 910.56) to (2,568.00, 1,783.74)
``u_part3`` south-east   MY          (1,529.28, 7.56) to (2,568.00, 880.74)
=========== ============ =========== ==========================================

Each partition is 1,038.72 x 873.18 um, with its pins on its inner edge facing
the spine. The spine runs from x 1,048.32 to 1,529.28 um, the channels between
the south and north partitions are 29.82 um, and the north strip above
y 1,783.74 um holds the filter SRAM (``u_filter.u_history.u_macro``, R0, at
(256.80, 1,859.34) um) and the top's front-end logic.

The views describe ``caf_top`` in R0, which is the only orientation that has
been built and checked. The pins lie on the west, north and south edges, and the
east edge has none. Placed in R0, MX, MY or R180 the TopMetal2 supply straps
stay horizontal, the kit's preferred direction for that layer. A rotation by
90 degrees would turn them, and every pin layer, against the kit's preferred
directions.

The top's signals and its own clock nets are routed on Metal1 to Metal5,
and the H on Metal5 and TopMetal1 (from release 1.3). TopMetal2 carries only
the supply straps.

Pins
----

Every input, ``clk`` and ``hclk`` included, is timed as driven by a
``sg13g2_buf_4`` (pin X), and every output drives 20 fF. Both are locked
limits of the sign-off. A weaker driver or a heavier load must be timed
again at the chip level.

The delays below are those of the functional mode. They count from the mean
clock arrival at ``caf_top``'s own registers of the same clock, not from the
clock pin. The Liberty views of ``caf_top`` already contain this arrival,
and it must be added only where the chip budgets the ports against the pin
by hand:

========= =========== =========== ===========
Clock     Slow (ns)   Typ (ns)    Fast (ns)
========= =========== =========== ===========
``clk``   3.622       2.251       1.491
``hclk``  1.141       0.707       0.461
========= =========== =========== ===========

These are the sign-off figures of R5. Every register on a port path of
``clk`` arrived within 0.314 ns of the mean at slow, and of ``hclk`` within
0.027 ns.

On the west edge the pins are on Metal3, 0.8 x 0.2 um at a pitch of 0.84 um,
and are listed from north to south. Bit 0 of each bus is its northmost pin.

======================= === ========================= ===== ============ ============ =======
Ports                   Dir Centre y (um)             Clock In min/max   Out min/max  Driver
                                                            (ns)         (ns)         or load
======================= === ========================= ===== ============ ============ =======
``s_axis_tvalid``       in  1,921.50                  clk   0.0 / 3.4                 buf_4
``s_axis_tuser``        in  1,920.66                  clk   0.0 / 3.4                 buf_4
``s_axis_tdata[47:0]``  in  1,919.82 to 1,880.34      clk   0.0 / 3.4                 buf_4
``req_ready``           in  1,879.50                  clk   0.0 / 3.0                 buf_4
``req_valid``           out 1,878.66                  clk                0.0 / 3.0    20 fF
``req_data[63:0]``      out 1,877.82 to 1,824.90      clk                0.0 / 3.0    20 fF
======================= === ========================= ===== ============ ============ =======

On the north edge the pins are on Metal2, 0.2 x 0.8 um at a pitch of
1.92 um, and are listed from west to east. Bit 0 of each bus is its westmost
pin.

======================= === ========================= ===== ============ ============ =======
Ports                   Dir Centre x (um)             Clock In min/max   Out min/max  Driver
                                                            (ns)         (ns)         or load
======================= === ========================= ===== ============ ============ =======
``rst_n``               in  1,081.44                  clk   0.0 / 3.0                 buf_4
``test_mode``           in  1,083.36                  clk   0.0 / 3.0                 buf_4
``scan_en``             in  1,085.28                  clk   0.0 / 3.0                 buf_4
``scan_in[9:0]``        in  1,087.20 to 1,104.48      clk   0.0 / 3.0                 buf_4
``scan_in[10]``         in  1,106.40                  hclk  0.0 / 8.0                 buf_4
``scan_out[9:0]``       out 1,108.32 to 1,125.60      clk                0.0 / 3.0    20 fF
``scan_out[10]``        out 1,127.52                  hclk               0.0 / 8.0    20 fF
``m_axis_tready``       in  1,288.80                  clk   0.0 / 3.75                buf_4
``m_axis_tvalid``       out 1,290.72                  clk                0.0 / 3.75   20 fF
``m_axis_tlast``        out 1,292.64                  clk                0.0 / 3.75   20 fF
``m_axis_tdata[63:0]``  out 1,294.56 to 1,415.52      clk                0.0 / 3.75   20 fF
``hclk``                in  1,569.12                  clock                           buf_4
``hresetn``             in  1,571.04                  hclk  0.0 / 9.0                 buf_4
``hsel``                in  1,572.96                  hclk  0.0 / 9.0                 buf_4
``hready``              in  1,574.88                  hclk  0.0 / 9.0                 buf_4
``htrans[1:0]``         in  1,576.80 to 1,578.72      hclk  0.0 / 9.0                 buf_4
``hwrite``              in  1,580.64                  hclk  0.0 / 9.0                 buf_4
``hsize[2:0]``          in  1,582.56 to 1,586.40      hclk  0.0 / 9.0                 buf_4
``haddr[11:0]``         in  1,588.32 to 1,609.44      hclk  0.0 / 9.0                 buf_4
``hwdata[31:0]``        in  1,611.36 to 1,670.88      hclk  0.0 / 9.0                 buf_4
``hreadyout``           out 1,672.80                  hclk               0.0 / 9.0    20 fF
``hresp``               out 1,674.72                  hclk               0.0 / 9.0    20 fF
``hrdata[31:0]``        out 1,676.64 to 1,736.16      hclk               0.0 / 9.0    20 fF
``irq``                 out 1,738.08                  hclk               0.0 / 9.0    20 fF
======================= === ========================= ===== ============ ============ =======

The only pin on the south edge is ``clk``, on Metal4 (0.2 x 0.8 um) centred
at x 1,060.80 um.

The budgets above are those of the hand-off SDC. The top's route stage times
``s_axis_*`` against 3.6 ns instead of 3.4 ns, so that their budget also
holds when counted from the register nearest the mean arrival over both
levels, as flat timing does; that register launched 0.167 ns later than the
top's own in trial L1.

``rst_n`` and the scan ports get 40% of their clock's period outside, and
``hresetn`` the bus's 9.0 ns. In shift mode the 40% is 16.0 ns of the 40 ns
period, and every other delay stays as in the tables. ``scan_en`` and ``test_mode`` are constant in each mode, so their
delays bind only where the flow leaves them free.

Clock
-----

``clk`` enters on the south edge in the west trunk slot, between ``u_part0``
and the keep-out. A scripted H distributes it to one tap on each partition's
inner edge, and the top's own registers hang on a fifth branch. The H nets
belong on Metal5 (horizontal) and TopMetal1 (vertical), and the plan, Clocking
gives the targets for tap spread, insertion delay and skew. In R5 the H holds:

- A trunk of three ``sg13g2_buf_16`` up the west slot, at most 240 um
  apart, from just above the keep-out to just below the H bar.
- A centre pair of ``sg13g2_buf_8``, one on each side of the bar gap at
  y 895.65 um, each driving one half of the bar.
- On each of the four branches, a ``sg13g2_buf_8`` at the bar end, one
  halfway down the leg, a chain of identical ``sg13g2_buf_8`` delay stages
  (12 per branch in R5, at most 24 in the current flow) and a
  ``sg13g2_buf_16`` tap buffer beside the partition's ``clk`` pin
  (y 444.36 um for the south pair, 1,346.94 um for the north pair).
- A ``sg13g2_buf_8`` root for the top's own tree, one row above the north
  centre buffer, from which the tree builder grows a stock tree.

Every east buffer mirrors its west twin about the spine's centre line, so the
four branches are identical. The delay stages bring the partitions' mean
register arrival level with that of the top's registers. ``hclk`` enters on the
north edge and gets a stock tree of its own.

============================================ ============== ==============
Figure (R5, extracted)                       Slow (ns)      Fast (ns)
============================================ ============== ==============
tap arrival at the four partitions           2.231 to 2.239 0.927 to 0.931
insertion delay, ``clk`` pin to any register 3.332 to 3.941 1.310 to 1.572
register arrival spread across ``clk``       0.561          0.262
============================================ ============== ==============

Keep-out
--------

A square of 429.6 um (one sixth of the die width) is centred on the south
edge, from x 1,074.00 to 1,503.60 um and up to y 429.60 um. It is reserved
for the chip's process monitor and touches the die edge, so the monitor can
be reached from the south. ``caf_top`` has no cells, pins or shapes on
Metal1 to TopMetal1 inside it, which a placement blockage and routing
obstructions on those six layers enforce.

Only the ``caf_top`` TopMetal2 supply straps cross the square, seven of VDD
and seven of VSS in R5. A check of the routed R5 layout for any other shape
inside it found none. The trunk slots on either side (25.68 um wide) are
kept free of other cells up to the north taps, and the ``clk`` pin lies
13.2 um west of the square.

Power
-----

The design has one supply domain, VDD and VSS, at 1.2 V nominal. The SRAMs'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are tied to it inside the block.
Supply reaches ``caf_top`` only on TopMetal2:

- 32 VDD and 32 VSS pins, each a strap 8.0 um wide running east-west over
  the full core width, from x 9.60 to 2,568.00 um.
- Each net at a pitch of 60 um, VSS straps centred at y 21.56 + 60k um and
  VDD at y 35.56 + 60k um (k = 0 to 31), so the two straps of a pair are
  6 um apart.
- The straps land on each partition's TopMetal1 supply pins and on the top's
  own TopMetal1 straps. No other supply shape of the top lies over a
  partition.

TopMetal2 is the kit's top metal, so the chip's grid joins the straps at their
ends, on TopMetal2 across the 9.6 um between the core edge and the die edge.
Every strap is meant to be joined at both the west and the east end.

The static drop is shared as 1.5% at the top and 1.5% inside a partition, 3%
per rail in all (plan, Power). The sign-off analysis holds every strap at the
ideal supply along its whole length. The drop along the straps and in the
chip's grid up to them is therefore outside the 3% and belongs to the chip's
budget.

===================== ============================== =====================
Level                 VDD                            VSS
===================== ============================== =====================
``caf_top`` (R5)      0.350% (4.20 mV)               0.394% (4.73 mV)
``caf_part`` (P9)     0.057% (0.69 mV)               0.042% (0.50 mV)
===================== ============================== =====================

The R5 sign-off gives 101.8 mW for the whole block over the bench workload,
glitch power left out.

Corners and modes
-----------------

======== ============================= ============================ ================
Corner   Standard cells                SRAMs                        Parasitics
======== ============================= ============================ ================
slow     ``slow_1p08V_125C``           ``slow_1p08V_125C``          RC x 1.11
typ      ``typ_1p20V_25C``             ``typ_1p20V_25C``            nominal
fast     ``fast_1p32V_m40C``           ``fast_1p32V_m55C``          RC x 0.89
======== ============================= ============================ ================

The kit characterizes the SRAMs' fast view at -55 C and the cells' at -40 C,
so the fast corner pairs the two. The flow's extraction scales the kit's
nominal rules by 11% for slow and fast, and sign-off extracts again with its
own 12%.

====== ============ ============ =================== =========== =============
Mode   ``clk``      ``hclk``     Setup uncertainty   ``scan_en`` ``test_mode``
====== ============ ============ =================== =========== =============
func   7.5 ns       20.0 ns      0.225 / 0.6 ns      0           0
shift  40.0 ns      40.0 ns      1.2 ns              1           1
====== ============ ============ =================== =========== =============

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, use a hold
uncertainty of 0.05 ns, and derate every cell and net by 0.95 early and 1.05
late. The clocks are asynchronous. Each crossing passes a two-stage
synchronizer or is data held and qualified by one, so every path between them
is bounded by the period of its destination clock, without clock latency, and
has no hold check. The reset that enters the other domain's synchronizer gets
that bound plus its own external delay (16.5 ns from ``hresetn`` to ``clk``
and 23.0 ns from ``rst_n`` to ``hclk`` in func).

Scan
----

The block has full scan with clock gating, 11 chains, each in one clock
domain (plan, Test). Every partition has two chains on its own ports, and the
top brings all of them to ``scan_in`` and ``scan_out``. Shift runs at 25 MHz
on both clocks. The tester must change ``scan_en`` and ``test_mode`` only
between shift and capture and hold them for a full shift period (40 ns)
before the next clock edge.

======== ============= ======== =======
Bits     Chain owner   Clock    Flops
======== ============= ======== =======
1:0      ``u_part0``   clk      1,221 each
3:2      ``u_part1``   clk      1,221 each
5:4      ``u_part2``   clk      1,221 each
7:6      ``u_part3``   clk      1,221 each
8        top           clk      2,072
9        top           clk      2,071
10       top           hclk     216
======== ============= ======== =======

The lengths were traced from ``scan_in`` to ``scan_out`` through the final
netlists of R5, the top's and its partition's (P9), with the scan flush
test's own tracer. Every chain is non-inverting, and the 14,127 flops match
the register count of both levels. The partition netlist of P11 traces to the
same 1,221 flops a chain. The scan flush of the R5 netlists passes on all 11
chains. A load of the longest chain takes 2,072 shift cycles, 82.9 us at
25 MHz.

The flow stitches the chains after global placement, so their order is set
by the layout and the lengths of the top's chains can differ from run to
run.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and must be released
synchronously to their own clock, ``clk`` and ``hclk`` respectively. Neither
passes through a synchronizer stage in its own domain, so the chip must
supply the release from its own reset synchronizer. The effect of each reset
and the reason for each minimum length are given in the interface, Resets.

============== ======== ============================
Reset          Clock    Minimum length
============== ======== ============================
``rst_n``      clk      4 ``hclk`` cycles (80 ns)
``hresetn``    hclk     2 ``hclk`` cycles (40 ns)
============== ======== ============================

Recovery and removal are timed against the input delays of the pin tables.
In ``test_mode`` the release registers are bypassed and the cross-domain
clears are cut, so each reset acts directly on its own domain alone, neither
clears the other side of the crossing, and scan never drives a reset.

Views
-----

``make handoff`` writes the views of both levels from their final databases,
into ``build/handoff/caf_top/`` for integration and ``build/handoff/caf_part/``
for the partition that the top is built with:

================ ==========================================================
View             Content
================ ==========================================================
GDS              the full layout, with the partitions, SRAMs and standard
                 cells merged in
LEF              abstract with the signal pins on their edges and the
                 TopMetal2 supply pins
Liberty          slow, typ and fast, each written in an OpenROAD session of
                 its own so that each keeps its own clock-to-output, from
                 constraints without the input driver
Verilog          the final netlist, in which each partition is an instance
                 of ``caf_part``, whose netlist is in the partition's folder
SPEF             one file per corner, from the flow's extraction
SDC              func and shift, with clocks, case analysis, port delays,
                 derates and exceptions, sourcing no other file
================ ==========================================================

The chip can time ``caf_top`` through its Liberty views, or flat with the
netlists and SPEF of both levels, each partition's parasitics read under its
instance path.

To rebuild, both levels are first taken to GDS and the partition's views are
made from its final database, then the hand-off views are written::

   make signoff-build
   make handoff

The inputs of ``make handoff`` are make variables, so the target can also be
pointed at the databases of a recorded run.

Known limits
------------

The figures below are from run C24 (one ``make signoff`` from a clean
checkout of 839181d), which carries release 1.10.

- ``caf_part`` passes sign-off, also with the release bars: setup
  +0.329 ns, hold +0.066 ns.
- ``caf_top`` is not signed off. Every sign-off check passes but the mutant
  bar of the testbench (25 of 30 caught, bar 85%), which does not concern
  the netlist. The five survivors leave every output port's trace unchanged
  in all bench runs, and each acts in at least one. Setup +0.264 ns, hold
  +0.058 ns at sign-off, timed with the partition's Liberty views. Flat
  timing across both levels, with sign-off's extraction and the kit's own
  Liberty, meets setup by 0.085 ns and hold by 0.030 ns. ``hresetn`` is
  timed with 9.0 ns outside, as the rest of the bus.
- The placed cells of both levels and the 13 SRAMs fill 56.0% of the top
  core on the final layout, against the 52% that sized the outline (52.7%
  at placement); the clock trees and hold cells that follow placement make
  the difference.
- Skew across the ``clk`` domain is 0.504 ns at slow against 0.7 ns.
- The H runs on Metal5 and TopMetal1, and the top's own clock nets below it
  on Metal1 to Metal5 with its signals (``make layers-final`` passes). Up to
  release 1.2 the top's own clock nets also used TopMetal1 (297 nets in C8).
- The top's route stage times ``s_axis_*`` against 3.6 ns, 0.2 ns tighter
  than the budget in the table of pins (Pins).
- Every partition input pin has an antenna diode (``sg13g2_antennanp``) in
  the top beside it, on the same net. The stricter antenna deck then finds
  no gate over a ratio of 200 in C24's GDS.
- Release 1.0 (c5d46cb) takes a start that waits for a completion in the
  completion's own cycle, so with synchronizer skew the new search's done
  can be lost. Release 1.1 and later hold the start off until the hand-over.
  Release 1.1 (8cfc154) misses one partition output budget by 0.025 ns and
  has 14 gates over 220 in the stricter antenna deck. Release 1.2 (5ee125d)
  has the top's own clock nets on TopMetal1. Release 1.3 (76f291c),
  release 1.5 (213099f), release 1.6 (59beb1f), release 1.7 (60d3b10) and
  release 1.8 (4d994fc) and release 1.9 (591b5ba) have release 1.10's
  layout at both levels, and releases 1.7 to 1.9 differ from release 1.6 in
  their testbench and review scripts alone, with release 1.9's rule for a
  start that ``hresetn`` meets in the interface note (Resets). Up to
  release 1.9, ``hresetn`` was timed with 8.0 ns outside and a bound of
  15.5 ns into ``clk``. Release 1.4 (4f29068) has the same
  RTL, constraints and partition, with a top layout that differs after the
  first ECO round of the route stage, which up to release 1.4 did not
  always repeat exactly.

Sign-off did not cover the following:

- Metal density at the top.
- Capture with ``scan_en`` low and ``test_mode`` high, which no mode times.
- Clock-domain crossings in shift mode.
- Equivalence of the scan outputs, since both equivalence checks hold
  ``scan_en`` and ``test_mode`` at 0.
- Test patterns and fault coverage. Only the scan flush was run.
- The inside of the partitions and of the filter SRAM in the top's DRC and
  LVS, where they are black boxes. Each partition passes its own.
- Glitch power.
