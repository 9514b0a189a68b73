Top setup and electrical misses by cause
========================================

Runs R5 (the routed top of the first full pass), P10 and P11 (partition
trials), R6 to R11 (top trials), C1 to C4 (``make signoff`` from clean
clones), E1 to E3 (route ECO rounds tried alone on a routed database) and G2
to G4 (global route trials) of the table. Each section says what the reports
showed, whether they confirmed the suspected cause, and what changed.

C5, one ``make signoff`` from a clean checkout of c5d46cb, ends in SIGNOFF
PASS at both levels, and again with the release bars. Its flat timing meets
setup by 0.094 ns and hold by 0.023 ns, and the skew across ``clk`` reads
0.643 ns at slow. The partition budgets miss on one link (Balance after
routing), and the routing layers and the stricter antenna deck stay open.

C6, one ``make signoff`` from a clean checkout of 8cfc154 (the hand-over fix
in the RTL and the balance at the routed tap), ends in SIGNOFF PASS at
caf_part and SIGNOFF OPEN at caf_top, whose only open check is the mutant
bar (hand-over fix, below). Flat timing meets setup by 0.101 ns and hold by
0.022 ns, and the skew across ``clk`` reads 0.567 ns at slow. The partition
budget on ``u_part3``'s ``cout_*`` minimum still misses, by 0.025 ns.

C12, one ``make signoff`` from a clean checkout of 76f291c (the clock-gate
buffers, only the H on the clock layers, and the route stage's setup
margins, all below), ends in SIGNOFF PASS at caf_part and SIGNOFF OPEN at
caf_top on the mutant bar alone. Flat timing meets setup by 0.085 ns and
hold by 0.030 ns, the skew across ``clk`` reads 0.504 ns at slow, and the
routing layer check passes.

C3 was the first run since R5 to reach the top's sign-off. Setup (+0.163 ns)
and hold (+0.079 ns) passed there, and one slew net failed (see Electrical
limits). Flat timing across both levels still missed by 0.175 ns inside a
partition, and the skew across ``clk`` read 0.744 ns at slow.

Estimate against extraction
---------------------------

The 20 worst routed endpoints of R5 were timed with ``flow/path_table.tcl``,
once on its routed database with the flow's slow-corner extraction and once
on its clock-tree database with placement parasitics, and the two were joined
with ``flow/path_compare.py``. The table is in :doc:`r5_paths`. Averaged over the
20 paths, extraction less estimate:

======================== ==========
Part of the path         Difference
======================== ==========
slack                    -0.609 ns
cell delay               +0.677 ns
wire (RC) delay          -0.003 ns
capture less launch      +0.065 ns
======================== ==========

The loss lies in cell delay, through load, and not in wire delay or the
clock. On the worst path a ``sg13g2_buf_1`` fanout buffer from the
coefficient register drives 0.192 pF and takes 0.935 ns, and a placement
buffer on the input path from ``s_axis_tvalid`` drives 0.143 pF extracted
against 0.092 pF estimated. The input paths also carry a 0.66 ns hold delay
cell that the route ECO added after the estimate.

The placement, tree and global-route estimates now use the kit's layer RC
scaled per corner as the extraction is (1.11 at slow, 0.89 at fast). The
tree stage, which repairs with a 0.4 ns margin, then works on figures closer
to the routed ones. The global-route estimate, already pessimistic in R5
(-0.492 ns against -0.278 ns routed), became more so:

===== ========== ================ ===================== ==================
Run   Tree stage Global route     Global route repaired Routed, before ECO
===== ========== ================ ===================== ==================
R5    +0.388     -0.492           -0.396                -0.278
R10   +0.230     -0.681           -0.599                -0.169
C1    +0.160     -0.719           -0.392                -0.038
C2    +0.327     -2.217           -0.482                -0.110
===== ========== ================ ===================== ==================

Slow-corner setup WNS in ns with the flow's own extraction. R10 ran the top
against R5's partition views, C1 against its own partition. From the tree
stage to the routed database R5 lost 0.67 ns, R10 0.40 ns and C1 0.20 ns, and
C1 routed at -0.038 ns before any ECO. C2's -2.217 ns at global route is one
net, the ``s_axis_tvalid`` path into ``pair_data[45]``, whose last gate took
3.2 ns on a detoured route; without the partition edge diodes (G2) the same
tree database read -0.726 ns. Repair fixed that net, and C2's worst paths
after repair run through the top's long inner clock nets (see Clock nets in
global route).

Synthesis delay target
----------------------

Confirmed. ABC was given the whole period (``-D 7500``), but the flow's script had
no ``{D}`` in it, and ``stime -c``, ``upsize -c`` and ``dnsize -c`` timed with
the library's wire-load model (``50k``). ABC's own report:

.. code-block:: text

   ABC: WireLoad = "50k"  Gates =  20975 ...  Delay = 98282.33 ps
   ABC: Path  2 --   25577 : 2  624 sg13g2_nand2_1 ... Cout =11915.5 ff
   ABC: Start-point = pi1598 (\u_schedule.state[2]).

A select from the scheduler's state with 624 loads was modelled at 12 pF, so
every other path looked short and area recovery slowed it. The
``set_load 6.0`` of the constraint file is 6 pF in the library's unit; with
0.010 alone the delay still read 98 ns, so the wire-load model was the cause.

The script now maps against ``-D 5000`` (derived in the plan) and times
without wire-load models. ABC's critical path is then 4.78 ns at the top and
3.89 ns in the partition. Its mapping did not change (the map step cannot
reach 5.0 ns before buffering, so it still maps for least delay), and the
cell counts stayed at 25,337 and 16,995. Without wires at the slow corner,
the filter's worst partial product went from 5.18 to 5.04 ns and the FFT's
worst path from 6.35 to 5.77 ns.

Yosys's Booth pass on the multipliers was tried as well. The top grew by 548
cells, and the filter's worst partial product became slower (5.78 ns), since
the final adder came out as a ripple chain. It is not used.

The filter's partial products
-----------------------------

On R5's worst path (``u_filter.g_lane[1].coefficient[6]`` to
``u_filter.product_0[1][17]``) the extraction gives 6.844 ns of cell delay,
0.168 ns of wire delay, a launch clock at 4.051 ns and a capture clock at
3.634 ns plus 0.191 ns of reconvergence credit. Without wires the same logic
takes 5.18 ns. Wires therefore dominate the loss, but through the load of
long nets and not through resistance. The lane's coefficient registers lie
from x = 235 to 991 um along the 130 um high north strip, which the filter's
4,000 or so cells fill from x = 174 to 1,164 um. A placement region would
not make the strip any taller, so none was added.

The top's clock tree
--------------------

The tree builder already steers round hard blockages and placed macros
(CTS-0201 in R5's log too), and ``-obstruction_aware`` gave the same tree:
R6 (with the flag) and R7 (without it) logged the same figures line for
line. Legalizing moved 182 tree buffers more than 20 um in R5 and 240 in R9,
the furthest 457 um, so the straddling clusters remain. No setting was found that keeps the builder's clusters off the strip and spine boundary.

R6 to R8 also showed two faults. The buffer
step took the SRAM's clock pin, and the tree builder then skipped the whole
core net (``CTS-0105 Net "clknet_core" already has clock buffer``), which
left 2,072 registers at up to 7.25 ns of insertion. The step now leaves
clock pins alone. In R8 one of the tree's long-wire buffers stood beyond the
default 100 rows of a free site (DPL-0036), so the tree's legalization may
now move a cell 300 rows.

The leaf split now splits a net only once. In R9, 366 leaf nets were split
in the first round and three or fewer in each later round, with three split
nets left over the 150 um span, where R5 had put five buffers in series on
two nets. Two nets still come back in rounds 2 to 5, each split again on
the driver's side, which adds a buffer in parallel and not in series.

With the slow corner scaled as extracted, R9's core registers sat 1.66 ns
after the bare partition taps. Twelve tap delay stages left the partitions'
mean 0.514 ns early and the skew over ``clk`` at 0.728 ns. The balance now
allows 24 stages. In R10 the skew was 0.468 ns at slow, and in C1, whose
partition views came from the new synthesis, 0.350 ns before routing.

The route ECO
-------------

The route ECO now runs in rounds. Each round extracts, judges every driver on
a copy of the slow corner with the wires 1/0.9 heavier, and repairs setup by
sizing and pin swaps and hold by delay cells on the plain extraction. The
nets of every changed cell are routed again, and rounds go on until one
starts clean, at most four. On R5's routed database, one round of setup
sizing went from -0.305 to +0.103 ns before rerouting, with eight drivers
flagged within 90% of a limit, among them the filter SRAM.

In R5 the single ECO reached +0.061 ns before rerouting and ended at
-0.305 ns after, which is why the rounds measure again after each route.

In R10 and C1 the first round's setup repair stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place11303/X' and net 'net11302' at grid (421200, 1818000): found route
   to 1 pins, expected 2

The resizer estimated the nets it changed from the global route kept in the
session, which antenna repair had left short of a pin. The rounds now
estimate changed nets from placement before reading the extraction, and
upsize drivers after repair rather than before (7404a7f).

That order failed in turn. R11 routed C1's global route again at 549d4c5
and stopped in the first round's setup repair:

.. code-block:: text

   eco 1 routed slow: setup WNS -0.038 TNS -0.075, hold WNS -0.004 TNS -0.005 ns
   [ERROR EST-0104] inconsistent parasitics state

The placement estimate came before fill removal, whose database edits left
it stale when the resizer opened its incremental session. The estimate now
follows fill removal and the start of the incremental route, and the
extraction is read over it again (5418019). E1 ran that sequence alone on
R11's routed database: setup went from -0.038 to +0.103 ns, and 41 hold
buffers took hold from -0.045 to +0.030 ns at the fast corner. Hold is now
repaired to 0.08 ns, as in the partition.

C2 then routed at -0.110 ns setup and -0.068 ns hold (fast), and its first
round's setup repair crashed in the resizer's buffer removal:

.. code-block:: text

   rsz::Resizer::stitchTrees(...)
   rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   rsz::UnbufferMove::doMove(sta::Path const*, float)

``-skip_buffering`` leaves buffer removal and gate cloning in the move
sequence. Both are now skipped, so the round only sizes and swaps pins
(24055c7). E2 ran the round alone on C2's routed database: eight endpoints,
six cells upsized and nine pin swaps took setup to +0.018 ns (the resizer
reported it could not reach the 0.1 ns margin), and 151 hold buffers took
hold to +0.080 ns.

Electrical limits
-----------------

The filter SRAM's ``A_DOUT[12]`` drove 68.6 fF against 64 fF in R5. As in
the partition, every SRAM pin whose net reaches more than 40 um away now
gets a buffer beside it at placement (90 pins at the top in R8). The ECO's
90% margin covers the scan-enable buffer that sign-off read at 302.2 fF
against 300 fF.

In P10 the partition's electrical ECO upsized a register that launches into
an SRAM data pin (``entry[3]`` to ``u_power.u_memory.u_macro/A_DIN[3]``), and
sign-off then read hold at -0.138 ns. With hold repaired in each round, C1's
partition still read -0.086 ns on the same pin: the round's repair did not see
the upsize, and the next round's hold buffer, estimated at +0.037 ns, read
-0.104 ns once routed. The ECO now repairs hold to 0.08 ns in up to four
rounds. In P11 (7404a7f) the third round started clean, with hold at
+0.082 ns at the fast corner in the flow, and sign-off read setup +0.093 ns
and hold +0.086 ns with every check passing but record. C2, C3 and C4 give
the partition the same figures and SIGNOFF PASS.

In C3 the route ECO cleared every driver but one, ``_36502_``, a
``sg13g2_nand2_2`` that drives a test-mode net to 7 gates at the partitions'
inner edges and in the east of the north strip, with 12 antenna diodes that
antenna repair added after detailed routing. No larger ``nand2`` exists, so
the net stayed at 2.661 ns of slew against 2.507 ns on 19 pins, in both
modes. A driver with no larger size now hands its loads to a
``sg13g2_buf_8`` beside it (d31228a). E3 tried the step alone on C3's
routed database, and C4 carries it.

Routing layers of the clock
---------------------------

The new own check ``flow/check_layers.py`` reads the routed DEF. On R5 it
fails both rules:

.. code-block:: text

   FAIL  36216 nets other than the H on Metal1 to Metal5 only: 301 above,
         e.g. clknet_1_1_0_clknet_core (TopMetal1)
   FAIL  14 H nets over 50 um with at least 90% of their wire on Metal5 and
         TopMetal1: 1 below, the lowest clknet_h_trunk_0 at 0%

The global router takes a net's layer range from the timing graph's clock
network and not from the net's type. With the inner clock nets typed as
signals before global routing on R5's tree database, 1,283 of 2,736 of them
still got TopMetal1 guides. The router offers no per-net layer range,
and the item stayed open until the change in Only the H on the clock layers.

Clock nets in global route
--------------------------

After repair at global route, C2's worst path (``u_fft.second_in_im[2]`` to
``u_fft.x_hold_re[49]``, -0.482 ns) launched 0.96 ns later than it captured.
Its launch branch passes the long-wire buffer ``wire14607``
(``sg13g2_buf_16``), which took 1.073 ns against 0.255 ns for the capture
branch's. The net into it, ``clknet_6_59_0_clknet_core_regs``, spans
1,309 um from the tree's sixth level to the spine's west edge, and its
guides lay 1,008 um on Metal2 and 317 um on Metal1. Twenty-five such
buffers sit at x = 1,074 um, fed by sixth-level nets of 700 to 1,300 um.

The flow asks for the clock range Metal5 to TopMetal1 on every clock net
that drives no register. The guides of those nets were read on C2's tree
database after a global route alone (G2, the flow's settings):

========== ================= ==========================
Layer      G2, signals from  G4, signals from Metal2
           Metal1 (mm)       (mm)
========== ================= ==========================
Metal1     52                51
Metal2     52                51
Metal3     56                49
Metal4     193               49
Metal5     113               142
TopMetal1  82                237
========== ================= ==========================

About 50 mm on each lower layer are the pin stacks. With signals allowed on
Metal1, the router left most of the inner tree on Metal4 and below (C1's
route was the same, with 281 inner nets over 100 um below Metal5). With
signals from Metal2 (G4) it kept them on the clock layers, but TopMetal1
then overflowed by 10,988 (11,834 in all), detoured filter nets took
setup to -4.438 ns, and hold improved to -0.176 ns. The top's own tree has
about 400 mm of inner nets, more than Metal5 and TopMetal1 hold beside the
H and the grid, so it belongs on the signal layers, as the plan says, and
the H alone on the clock layers. The router cannot give the two different
ranges, so the flow kept its settings and the routing layer item stayed
open until the change in Only the H on the clock layers. The long sixth-level nets come from the clusters that straddle the
strip and the spine (The top's clock tree).

Only the H on the clock layers
------------------------------

The global router types every net of the timer's clock network as a clock
when it first builds its net list in a session, and it gives the clock range
to a net typed as a clock that drives no register clock pin. It reads the
net's type when it routes the net. So the top's first global route now runs
before the constraints are read, when the timer knows no clock. For the
whole global step the H nets are typed as clocks, and every other clock net
as a signal; the step types them back before it writes its database. After
the first detailed route, the router's clock range is the signal range, for
the nets that antenna and timing repair route again.

Trial L1 ran the global step from Q1's tree database (4 threads), and then
the detailed route, the ECO rounds and the final stage. Two changes came
from reading its guides on the way:

- Typing back right after the first route left 26 leaf and split nets of the
  top's tree with TopMetal1 guides: repair routed them again once the
  constraints were read. The types now stay until the end of the step.
- Typed as clocks, the H's delay-chain nets at the taps (stacked buffers,
  pins within 50 um) took the two TopMetal1 tracks of the trunk's column
  beside u_part0, and ``clknet_h_trunk_0`` went down to Metal4 for 230 um,
  as in C8. H nets whose pins lie within 50 um of each other are now routed
  as signals too.

================================================ =========== ==========
Global step (guides, and the router's report)    Q1          L1
================================================ =========== ==========
Nets other than the H with TopMetal1 guides      1,594       0
``clk`` and ``clknet_h_trunk_0`` on Metal4       574, 230 um none
TopMetal1 demand                                 4.56%       0.20%
Metal2 demand                                    35.20%      38.79%
Overflow                                         0           0
================================================ =========== ==========

Once routed, L1 still had one net other than the H on TopMetal1
(``clknet_1_0_0_clknet_core``, 445 um): the first antenna repair after
detailed routing gave it a diode, and the router, first used in that session
by the repair, typed it back as a clock and routed it on the clock range.
That is why the clock range follows the signal range after the first
detailed route. All 18 H nets over 50 um had at least 90% of their wire on
Metal5 and TopMetal1.

L1's timing, with the flow's extraction, against Q1 from the same tree
database: setup +0.046 ns (Q1 +0.031 ns), hold +0.235 ns at slow and
+0.073 ns at fast (Q1 +0.172 and +0.075 ns), top registers from 3.318 to
3.772 ns at slow, spread 0.453 ns (Q1 0.498 ns), tap spread 0.010 ns, and
496 hold buffers (1.31% of the top's cell area).

L1's detailed-route stage wrote its database and picture and then ended with
a segmentation fault in ``GlobalRouter::endIncremental``. A session that
only started and ended an incremental route on that database and saved a
picture ended cleanly, and C10's same stage (8 threads) ended cleanly. The
cause was not found.

C10, one ``make signoff`` from a clean clone of 857a787 (the change above,
after the clock-gate buffers of Q1 at cc6afda), passes ``make layers-final``:
the 37,993 nets other than the H run on Metal1 to Metal5 only, and all 18 H
nets over 50 um have at least 90% of their wire on Metal5 and TopMetal1.

Sample inputs after the clock-gate buffers
------------------------------------------

C9, one ``make signoff`` from a clean clone of cc6afda (the clock-gate
buffers of Q1), ends with caf_top in SIGNOFF FAIL: setup misses by
0.002 ns at slow on one endpoint, ``s_axis_tvalid`` to ``pair_tuser``, and
the mutant bar stays open. caf_part passes. The path, from sign-off's
report:

================================ ======== ===========
Cell                             Delay    Load
================================ ======== ===========
input external delay             3.400 ns
``hold17848`` dlygate4sd3_1      0.609 ns 6.6 fF
``input14369`` buf_4             0.387 ns 241.4 fF
``_36954_`` buf_4                0.462 ns 134.3 fF
``_36955_`` buf_1                0.322 ns 21.1 fF
``_36956_`` nand2_1              0.247 ns 19.5 fF
``_36957_`` inv_1                0.973 ns 178.3 fF
setup time at ``pair_tuser``     0.579 ns (1.12 ns slew)
================================ ======== ===========

The hold delay cell serves every load of the port. The flow's last ECO
round read +0.031 ns for the whole top with its own extraction and stopped,
since it counted setup as clean from 0.0 ns. C9's flat timing missed by
0.096 ns on the same path. Flat timing counts the sample inputs from the
register nearest the mean arrival over both levels; in L1 that register
launched 0.167 ns later than the top's own (3.755 against 3.588 ns at
slow), and ``s_axis_tvalid`` to ``pair_data[40]`` read +0.129 ns at the top
and -0.037 ns flat. C8 had the same delay cell; Q1's buffers moved the top's
registers, and with them this path.

Two changes in the route stage, neither in the hand-off constraints:

- The ECO rounds count setup as clean from +0.05 ns, and repair to 0.1 ns as
  before.
- The route stage times ``s_axis_*`` against 3.6 ns instead of 3.4 ns, which
  covers the 0.167 ns of flat timing's later reference.

C10 (without these two changes) ended at +0.001 ns at the top's sign-off and
-0.107 ns in flat timing, again on ``s_axis_tvalid``. C12, one
``make signoff`` from a clean clone of 76f291c (both changes), took four ECO
rounds (-0.401, -0.101 and +0.034 ns, then clean at +0.100 ns in the
route stage's tighter view) and ends at +0.264 ns at the top's sign-off and +0.085 ns in
flat timing, where the worst path is now inside the filter
(``u_filter.operand[19]`` to ``u_filter.product_1[1][18]`` in the flow's
extraction).

Flat timing against sign-off
----------------------------

In C4 the partition's sign-off read +0.093 ns on the path from
``a_sample[0]`` to ``g_lane[2].u_lane.product_ri[15]``, while the flow's
final report read -0.195 ns and flat timing -0.175 ns on the same path.
Flat timing with sign-off's own netlists and extraction still read
-0.179 ns, so the extraction was ruled out. Two causes remained:

- Sign-off times the standard cells with the Liberty of the installed flow's
  platform (revision 0.1.3), while the flow and flat timing read the kit's
  own files (revision 0.1.4), whose cells on this path are 4 to 6% slower
  (``sg13g2_xor2_1`` 0.284 against 0.272 ns). The data path took 6.752 ns
  in flat timing against 6.496 ns at sign-off, with the clock paths within
  0.015 ns. The flow and the own checks keep the kit's newer
  files, which makes them the stricter of the two.
- The partition's timing ECO repaired fanout with two ``sg13g2_buf_1`` on
  ``a_sample[0]`` (0.601 and 0.575 ns). Setup read -0.046 ns before the ECO
  and -0.197 ns once the buffers were routed, and the ECO rounds after it
  repaired only hold.

The ECO rounds of the partition now also repair setup by sizing and pin
swaps, as the top's do. In trial P12, from C4's clock tree database, round 1
read -0.227 ns, and two resized cells took it to +0.121 ns in round 2.

Flat timing, the level reports and the budget check now read sign-off's
netlists and extraction (the folders ``layout`` and ``parasitics`` of each
level's sign-off output), so that the own figures and sign-off's rest on the
same wires.

Scan port budgets
-----------------

The partition's scan ports had the spine budget of 3.0 ns in both modes,
which the top as built does not give (see the plan, Partition budgets).
They now follow the top's scan pins: 5.0 ns in functional mode and 18.0 ns
in shift, with 24 ns for ``rst_n`` in shift. In P12, the first chain
registers behind ``scan_in`` then missed hold by 0.105 and 0.080 ns at the
fast corner, and ``repair_timing`` left them (RSZ-0064), since the
-0.5 ns minimum input delay called for about 0.5 ns of delay at the slow
corner and the new maximum left 0.335 ns of setup. The top's scan pins have
a minimum input delay of 0.0 ns, so the minimum for ``scan_in`` is now
0.0 ns. A hold miss that repair leaves is now given a delay cell in front of
its pin where setup has 0.8 ns to spare.

Skew after routing
------------------

C4's top registers spread over 0.489 ns in the tree stage's estimate and
0.744 ns once routed and extracted (0.689 ns with sign-off's extraction).
The earliest and the latest registers both sat behind padding buffers, and
the latest behind sixth-level tree nets of up to 2.8 mm, such as
``clknet_6_56_0_clknet_core_regs`` (0.521 pF, 0.79 ns of wire). The top's
routed clock nets ran 45% on Metal4, 14% each on Metal2, Metal3 and
Metal5, and 12% on TopMetal1, about 1.0 ohm/um, while the tree stage
estimated every clock wire at 2.5 ohm/um. Long nets were estimated far too
slow, and the padding added on that estimate overshot.

The top's clock wire estimate is now 1.0 ohm/um at the same capacitance.
Trial T7 rebuilt the top's tree from C4's placement:

====================================== ========= =========
Figure (slow corner)                   C4        T7
====================================== ========= =========
Padding buffers                        2,769     1,918
Tap delay stages a branch              16        11
Top register spread, tree estimate     0.489 ns  0.349 ns
Top register spread, routed            0.744 ns  0.519 ns
Top insertion max, routed              4.417 ns  3.991 ns
Hold buffers at the tree stage         486       349
Setup at global route, before repair   -2.217 ns -0.541 ns
Setup, first routed round              -0.110 ns -0.097 ns
====================================== ========= =========

C4's routed spread and insertion are from its final database, T7's from
the database after the first ECO round, both with the flow's extraction.

Balance after routing
---------------------

C5's tree stage balanced the partitions' mean register arrival against the
top's within the 0.05 ns tolerance (11 tap delay stages a branch). Routed
and extracted, the partitions' registers arrive at 3.353 ns on average at
slow and the top's at 3.608 ns, 0.255 ns apart. The top's registers that
capture ``u_part3``'s ``cout_*`` are then late enough that the partition's
output minimum budget of 0.0 ns breaks, by 0.233 ns at slow and 0.101 ns at
fast (``make budgets``), while flat hold on the link is met by 0.023 ns at
fast. The other partitions' links meet their budgets with margin, because
the next partition's inputs carry hold delay for -0.5 ns.

The balance adds the partition's own insertion from its clock tree log
(mean 1.399 ns at slow in C5) to the estimated tap arrival (2.224 ns). Both
came out shorter in place. Routed, the taps arrive at 2.124 ns, and the
partition's registers 1.229 ns after the tap in flat timing, against
1.393 ns in the partition's own level report. The partition is timed on its
own with a ``sg13g2_buf_4`` driving its clock pin, while the H drives it with
a ``sg13g2_buf_16`` beside the pin, so the partition's own figure is
0.16 ns long for the top. The two errors add up to the 0.255 ns. The fix is
to take the partition's insertion as the views' tree arcs give it, which the
tree stage already reports (3.299 to 3.728 ns for the partition registers
against 3.556 to 3.804 ns from the log), and to subtract the tap's routed
shortfall. It was found after C5.

Trial T8 took the partition's insertion from the views' arcs (mean 1.192 ns
in place at slow, against 1.399 ns from the log) and rebuilt the top's tree,
route and ECO from C5's placement and partition. The balance then put 13
tap delay stages in each branch instead of 11, and the routed taps arrive at
2.320 ns. The figures are in the table below.

T8's taps still arrived 0.094 ns before the tree stage's estimate at slow
(2.414 ns estimated, 2.320 ns routed), as C5's had by 0.100 ns. The H runs on
Metal5 and TopMetal1, whose resistance lies far below the 1.0 ohm/um that the
clock wires are estimated at. C6 takes the partitions' mean at the routed
tap, 0.095 ns before the estimate (0.050 ns at fast). The balance again put
13 stages in each branch, and ended with the partitions 0.010 ns after the
core registers in the estimate (0.019 ns in the tree stage's final report).
With sign-off's extraction for C5 and C6, and the flow's for T8:

====================================== ========= ========= =========
Figure                                 C5        T8        C6
====================================== ========= ========= =========
``u_part3`` ``cout_*`` minimum, slow   -0.233 ns -0.035 ns -0.025 ns
``u_part3`` ``cout_*`` minimum, fast   -0.101 ns pass      -0.014 ns
Flat setup, slow func                  +0.094 ns +0.104 ns +0.101 ns
Flat hold, fast func                   +0.023 ns +0.076 ns +0.022 ns
Skew across ``clk``, slow              0.643 ns  0.496 ns  0.567 ns
====================================== ========= ========= =========

The means now meet, and what is left is the capturing register. The budget's
0.0 ns minimum assumes that the top's register that takes ``cout_data`` is
clocked no later than the partition's mean arrival, while the top's registers
spread over 0.36 ns in the tree stage. ``u_schedule.land_data`` lies late in
that spread. The top's hold repair sees the partition's real clock-to-output
instead, about 0.34 ns after its mean, so flat hold on the link is met by
0.319 ns at slow while the budget misses. A fix is hold repair at the top
against the budget, with a hold margin on the registers that capture
``cout_*`` equal to the partition's clock-to-output beyond its mean. After
three runs (C5, T8, C6) the item stays open with C6's figure.

Trial T9 (branch ``budget``) does that repair in the tree stage. The
partition's views carry one clock-to-output arc for ``cout_*``, the late one
(1.871 ns at slow against a mean register arrival of 1.221 ns, 0.869 against
0.587 ns at fast), so ``u_part3``'s early cell delays are derated by 0.652
while hold is repaired, and set back to the 5% OCV derate after. The repair
then put in 160 hold buffers where C6's put 145. From C6's placement and
partition, through tree, route and ECO, with the flow's extraction:

====================================== ========= =========
Figure                                 C6        T9
====================================== ========= =========
``u_part3`` ``cout_*`` minimum, slow   -0.025 ns +0.009 ns
``u_part3`` ``cout_*`` minimum, fast   -0.014 ns +0.053 ns
Flat hold on the link, slow            +0.319 ns +0.485 ns
Flat setup, slow func                  +0.101 ns +0.042 ns
Flat hold, fast func                   +0.022 ns +0.047 ns
Skew across ``clk``, slow              0.567 ns  0.593 ns
====================================== ========= =========

C6's column is from sign-off's extraction. T9's worst setup path lies inside
the filter (``coefficient`` to ``product_0``), away from the link, and moved
with the new route. Every budget holds in T9, but by 0.009 ns at slow, and
T9 is a trial, not a clean-checkout run. Its GDS was streamed with
``flow/gds.py`` and signed off. caf_top came out SIGNOFF OPEN on the
mutant bar alone, with setup +0.211 ns and hold +0.048 ns. On sign-off's
extraction ``make budgets`` passes, with ``u_part3``'s ``cout_*`` minimum at
+0.021 ns at slow and +0.001 ns at fast. The fast margin is too thin to count
on, so the derate should aim a little below the mean. The change is not in
release 1.1.

C7, a clean-checkout ``make signoff`` of 6e7840a, carries the repair with a
margin. The derate now lands the earliest clock-to-output 0.05 ns ahead of
the partition's mean arrival at both corners, which is 0.624 (fast binds,
with the views of C7's partition: 0.710 ns against a mean of 0.493 ns). The
tree stage put in 329 hold buffers (C6 303). With sign-off's extraction:

====================================== ========= =========
Figure                                 C6        C7
====================================== ========= =========
``u_part3`` ``cout_*`` minimum, slow   -0.025 ns +0.185 ns
``u_part3`` ``cout_*`` minimum, fast   -0.014 ns +0.074 ns
Flat setup, slow func                  +0.101 ns +0.029 ns
Flat hold, fast func                   +0.022 ns +0.017 ns
Skew across ``clk``, slow              0.567 ns  0.560 ns
Sign-off setup, caf_top                +0.259 ns +0.204 ns
Sign-off hold, caf_top                 +0.053 ns +0.049 ns
====================================== ========= =========

Every budget holds in C7, and ``make budgets`` passes at both corners and in
both modes.

C8 (5ee125d) adds the top's antenna diodes at the partition inputs (Antenna)
on the same tree stage. Its ``make budgets`` failed on the link rule alone.
The rule asks that each of ``u_part0`` to ``u_part2``'s ``cout_*`` reach only
the next partition's ``cin_*``, and it took the diodes on those nets for top
loads:

.. code-block:: text

   FAIL  link u_part0 -> u_part1 (cout reaches top, u_part1)
   FAIL  link u_part1 -> u_part2 (cout reaches top, u_part2)
   FAIL  link u_part2 -> u_part3 (cout reaches top, u_part3)

The rule now passes over ``sg13g2_antennanp`` cells, and any other top cell
on a link still fails it. Run D1 (ddea40e) on C8's sign-off output passes
every item, with ``u_part3``'s ``cout_*`` minimum at +0.177 ns at slow and
+0.065 ns at fast. The budget item is closed.

C8's flat skew across ``clk`` is 0.688 ns at slow, against 0.560 ns in C7
and a limit of 0.7 ns. The tree stage is the same in both runs, and the
difference comes after detailed routing: the FFT's output registers
(``u_fft.y_re``, ``u_fft.y_im``) are now the earliest, at 3.161 ns against
the top's mean of 3.495 ns. The same registers capture C8's worst flat setup
path (``u_fft.branch_chain[15][37]`` to ``u_fft.y_im[1][208]``, +0.024 ns).
The capture clock path of ``u_fft.y_im[1][24]`` (flow extraction, slow)
shows where the two runs part:

====================================== ================= =================
Stage                                  C7                C8
====================================== ================= =================
``clkbuf_1_0_0_clknet_core``, load     0.142 pF, 0.158   0.126 pF, 0.147
``u_fft.u_first_gate`` GCLK, load      0.077 pF, 0.495   0.059 pF, 0.428
``clkbuf_0_u_fft.first_clk``           0.295             0.266
Clock at the register                  3.098             2.980
====================================== ================= =================

Delays in ns. The FFT's clock gate is an ``sg13g2_slgcp_1``, which drives
the root buffer of its own tree over a long wire with 0.38 to 0.49 ns of
slew, so its delay moves with each route. The rest of the path is within a
few ps in both runs. A buffer beside the gate's output in the tree stage
would take the wire off the weak cell. It is not in C8, whose margin of
0.012 ns on the skew is thin.

Trial Q1 (branch ``gatebuf``, from C8's placement and partition) puts an
``sg13g2_buf_8`` beside each clock gate whose tree root lies over 100 um
away: the FFT's two gates and the candidate list's, at 367 to 468 um. Read
with the level report on the flow's extraction at slow:

====================================== ========= =========
Figure                                 C8        Q1
====================================== ========= =========
Top registers, earliest                3.166 ns  3.312 ns
Top registers, latest                  3.853 ns  3.810 ns
Spread of the top's registers          0.687 ns  0.498 ns
Setup after the ECO rounds             +0.045 ns +0.031 ns
Hold after the ECO rounds, fast        +0.080 ns +0.075 ns
====================================== ========= =========

Q1 is a trial at 4 threads, not signed off, and not in release 1.2. The
buffers were merged at cc6afda and are in C9, C10 and C12 (release 1.3):
the skew across ``clk`` read 0.526 ns in C9 and 0.504 ns in C12, with
sign-off's extraction.

Antenna
-------

The kit's antenna deck made stricter (diodes only count above 0.16 um2, and
a driver joined only by a higher metal does not count) ran on R5's GDS in
9 minutes. It reports 37 gates over the ratio of 200, 30 of them over 220,
and the highest at 959.5. All lie along the partitions' inner edges
(x = 1,000 to 1,060 um and 1,540 to 1,560 um), on the partitions' input
gates that long top wires reach. The partitions' own input diodes do not
count under the stricter rule.

The same deck on C4's top GDS (run A2, 14 minutes) reports 24 gates, all
over 220, the highest at 946.9, again at the partitions' inner edges
(x = 995 to 1,029 um and 1,549 um). As in R5, the partitions' own input
diodes do not count there. On C5's GDS (run A3, 12 minutes) it reports 18
gates, all over 220, the highest at 1148.0, inside the partitions within
about 100 um of their edges facing the spine and channel (for example at
(1,622.6, 943.4) um in ``u_part2``).

Each of A3's gates is the input of a hold delay cell (``sg13g2_dlygate4sd3_1``)
that the partition's hold repair put on a port net (``cin_data[13]``,
``cfg_lag_start[5]`` and others), 30 to 100 um inside the pin. The net has its
port diode beside the pin, but the router joins gate and diode only on Metal4
or above. The top's wire reaches the pin on Metal3, so while the metals below
are etched the gate carries the top's wire and its own with no diode. The
partition alone passes the same deck (0 violations on C5's partition GDS).

Trial N1 (branch ``antenna``) moved each port diode beside the gate that it
protects after hold repair, and C5's top DEF was streamed with that partition.
The deck then reports 14 gates over 220 and a highest ratio of 694.6, against
18 and 1148.0. The partition's timing was unchanged (slow setup +0.126 ns,
fast hold +0.050 ns). It is not a fix. Near the pins the legalizer left the
diodes up to 24 um from their gates, and the router joined them on Metal5
(``cfg_lag_stride[6]``: pin on Metal3, gate reached by Metal3 and Metal4,
diode by a 24 um Metal5 jumper). On C6's GDS (run A4, 11 minutes) the deck
reports 14 gates, all over 220, the highest at 1035.4. A fix needs the diode joined below Metal3,
for example a diode in the top's channel beside each partition input pin, or
room kept beside the hold cells. N1 is not in C6.

Trial N2 (branch ``antenna2``, from C6's placement and partition) puts an
``sg13g2_antennanp`` in the top beside each of the 468 partition input pins
before global routing, on the pin's row. The H slots and the row halo keep
cells 21 to 79 um from the pins (median 32 um), and the top's wire joins
the diode on its way to the pin, below Metal4. The stricter deck on N2's GDS:

========================= ======== ========
Gates                     C6 (A4)  N2
========================= ======== ========
over 220                  14       0
between 200 and 220       0        4
highest ratio             1035.4   203.8
========================= ======== ========

The four between 200 and 220 lie in pairs at two places: in the spine at
(1,086.9, 1,350.3) um, mostly Metal2 (199.9 of 203.8), and inside
``u_part1`` about 90 um from its east edge at (954.9, 941.4) um, mostly
Metal3 (194.5 of 200.5). A ratio up to 220 may stand. The partition's timing is unchanged, and the top's
flow extraction gave setup +0.045 ns and hold +0.080 ns after the ECO
rounds. The stricter deck is now the own check ``make antenna-strict``,
part of ``make signoff``, which fails on a gate over 220. On C6's GDS it
reports 14 and fails (run A5), and on C7's, which has no such diodes, 14 with
the highest at 1037.9 (A6).

C8 is the first clean-checkout run with the diodes. Its tree, global route,
detailed route and ECO rounds gave the same figures as N2, and the stricter
deck on its GDS (A7) again finds no gate over 220 and four between 200 and
220, the highest 203.8. The item is closed.

Hand-over fix and the mutant bar
--------------------------------

``make handover`` failed on the RTL of release 1.0. A start that waits for a
completion was taken in the completion's own cycle, when busy had fallen but
the done request had not yet risen, so the pending start's request left 3
cycles after the last candidate beat and ``irq`` rose 10 cycles after it.
With synchronizer skew the AHB side could then clear the new search's
started flag and lose its done. The crossing now holds a pending start off
while ``done`` is high (plan, RTL changes after freeze), and the dwell run of
the testbench runs the hand-over after its own search. C6 is the first full
run with the fix, and ``make handover`` passes there.

The fix moves the mutant draw at caf_top. Of its 30 mutants, 25 are caught
(83.3%, bar 85%), and 16 of 20 control mutants. A better test was sought
for each survivor, and none was found that an allowed port sequence can show:

- 18 (``~done_acknowledge`` stuck at 1 in ``u_cross_hclk.started``) needs a
  start taken while ``done_seen`` is still high, which the fix rules out.
- 4 (``u_part1``'s sequencer ``run`` stuck at 1) opens the history and lane
  clock gate while idle, where the lanes load zeros and the sums hold.
- 11 (bit 7 of one list entry's power in the sorter's tie test) changes only
  ties that the ascending subband and lag order of arrival never reaches.
- 23 (the filter memory's read enable high in write cycles) changes read data
  that no accumulation uses while pairs are at least 5 cycles apart.
- 30 (``pair_valid`` without reset) changes only a pair taken while
  ``rst_n`` is low, and the filter leaves reset one edge after ``rst_n``.

Sign-off replaces a mutant once a proof shows that no output changes. Each
of the five proofs runs under ``prlimit --cpu=20`` and leaves an empty log,
with ``patience = 4``, with ``patience = 40`` (run M1), with sign-off 1.6d
(run M2) and again at 5b79355 (run M5). Sign-off's help gives about a minute
for a proof and says that patience multiplies every time-out, so the pending
row's reason starts with ``tool:``. The own check ``make survivors`` stands
in. It applies each mutation to its named instance alone, from patches and
one force in a bench wrapper (``tests/survivors``), and compares a trace of
every output port, per clock, against the unmutated design in all twelve
bench runs. It also counts, in the unmutated runs, the cycles in which the
mutated operator or signal would give another value, and fails a survivor
that no run reaches, because equal traces then show nothing.

The first count (run V1) was taken where the change would reach a register.
It found 11 and 18 in no run, and failed both. That follows from the order
arguments above: the tie test never decides an insertion, and ``started`` is
already low whenever the mutated branch fires. At the operator, 18 acts in
10 of 12 runs, in every completion. For 11, no run had equal non-zero powers,
so the tie rule of the interface (Candidate stream) had been tested only at
zero power. The ties run now adds a second search, ``equal_power``, with
bin-centred tones of one amplitude in subbands 3 and 7, both in ``u_part3``.
Every cell of the two holds power 123,008 (bit 7 set), and the list is
subband 3, lags 0 to 7. The first version of this test left
``m_axis_tready`` under the test's control, so the unmutated ties run failed
(V2). The test now returns the sink to always ready (B1). V3 counted 11 in
every cycle, including those where no insertion used the compare, so the
count now covers insertions only.

========== =========================================== ============== ==========================
Mutant     Change                                      Traces (V4)    Reached (V4)
========== =========================================== ============== ==========================
4          ``u_part1`` sequencer ``run`` stuck at 1    24 of 24 equal 12 runs, 487,959 cycles
11         ``u_part3`` sorter tie test, power bit 7    24 of 24 equal 1 run, 90 insertions
18         ``~done_acknowledge`` stuck at 1            24 of 24 equal 10 runs, 40 cycles
23         filter memory read enable in write cycles   24 of 24 equal 10 runs, 111,726 cycles
30         ``pair_valid`` without reset                24 of 24 equal 1 run, 4 cycles
control    ``u_part1.u_merge.own_ready`` inverted      differ         10 runs, 24 cycles
========== =========================================== ============== ==========================

The control mutation is one that sign-off catches, and the check fails on
it (first difference at clk cycle 24,262 of the workload run). The reach is
counted on the unmutated design's values, at the mutated operator. It does
not show that a register of the mutant took another value, and for 11 and 18
none can, by the order arguments above. With the new search, sign-off's
mutant check still catches 25 of 30 with the same survivors, and coverage
passes (M6). caf_top stays at SIGNOFF OPEN on this item.

Repeat runs C13 and C14
-----------------------

C13 repeated release 1.3's flow at 5b79355, where only the antenna script's
path fix and the records had changed. Its recorded figures equal C12's, and
``strmcmp`` finds no difference between the two runs' GDS at either level.
The stricter antenna deck now runs inside ``make signoff`` and passes, with
no gate over 200.

C14 carries release 1.4 (4f29068), whose RTL, constraints and flow equal
C13's. The partition's GDS is again the same. The top's is not. Both runs
read the same global-route database, and the first ECO round of the route
stage found the same misses and made the same 859 edits. Its incremental
global route then wrote different guides::

    C13  [INFO DRT-0157] Number of guides:     277723
    C14  [INFO DRT-0157] Number of guides:     277727

From there the rounds part:

===== ======================== ======================== ==================
Run   ECO 2 routed setup (ns)  Last round setup (ns)    Flat setup (ns)
===== ======================== ======================== ==================
C13   -0.101                   +0.100 (round 4)         +0.085
C14   -0.078                   +0.087 (round 3)         +0.072
===== ======================== ======================== ==================

Both ran at 8 threads, partly beside each other and beside other jobs.
Every check passes in both. The runs below looked for the cause.

The global router keeps the nets that an edit touches in a set ordered by
their addresses in memory, and routes them again in that order when an
incremental route ends. Runs E4 and E5 repeated C14's route stage from its
global-route database at 7 threads, side by side, with a scratch copy of
the stage script that listed the 1,522 nets on the cells that the first ECO
round changed, with their addresses. E5 also created and deleted 20,000
nets before detailed routing, so that the nets that the round creates would
take slots allocated before the router's threads ran. In both runs the
nets' address order equalled their id order, and the two lists were the
same, yet the guides differed::

    E4  [INFO DRT-0157] Number of guides:     277722
    E5  [INFO DRT-0157] Number of guides:     277723

The order of the touched nets is therefore not the cause, and the
reservation was not kept. Both runs were stopped after the first round.

K1 to K6 each read C14's last check database of the route stage in a fresh
session, with a scratch script: they repaired setup to 0.3 ns and hold to
0.15 ns on its extracted wires (1,601 cells new, resized or moved), dropped
the wires of those cells' nets and ended an incremental global route. Four
ran at 3 threads side by side, two at 7 threads side by side. All six wrote
the same guide file (403,793 lines, one MD5 sum). The incremental route
repeated whenever no detailed route had run before it in the session.

What the two cases differ in is the heap. In the route stage, the detailed
router's threads have allocated and freed memory before the global router
allocates its own, and a read of memory that the router allocates but never
writes would see what the threads left, which changes from run to run.
glibc's malloc perturbation (``GLIBC_TUNABLES=glibc.malloc.perturb=165``)
fills every new allocation with one byte pattern (0x5a) and every freed one
with another. K7 and K8 ran C14's route stage with it, at 7 threads side by
side, and K9 again beside C15: all three wrote C13's route database byte for
byte, with four ECO rounds as in C13. C15, the full run of 213099f at 8
threads, did the same (one MD5 sum for the ``6_route.odb`` of C13, K7, K8,
K9 and C15), and its GDS equals C13's at both levels (``strmcmp``). No
report names the read, so the cause is an inference from these runs, not a
finding in the router's code, and four runs that agree do not prove that
every run will.

The top's route stage now runs with the perturbation (flow/top.mk, from
213099f). It took 2,785, 2,767 and 2,996 s in K7, K8 and K9 at 7 threads
and 2,688 s in C15 at 8 threads, all beside other runs, against 2,606 s for
C13 at 8 threads without it.

The partition's route stage has the same sequence, a detailed route and
then incremental global routes in one session, at 4 threads. It wrote the
same database in C12, C13, C14 and C15 without the perturbation, and K10
ran it with the perturbation on C14's global-route database and wrote that
same database again (one MD5 sum). The partition's flow was left without
the setting, since C15 was already running when K10 ran; a partition run that
parted would show as a different ``6_route.odb`` at the same commit.

Whether L1's segmentation fault in ``endIncremental`` has the same cause is
not known. K7 to K9 and C15 ended the stage cleanly.
