Closing the first sign-off misses
=================================

Runs P8, P9, R3, R4 and R5 of the table. Each section gives what the tools
reported, the cause found, the change and the figures before and after.

Top grid short
--------------

Sign-off of R1 reported VDD shorted to VSS on Metal5 in routing and lvs. The
top grid joins the Metal1 rails to the TopMetal1 straps by via stacks, and
every stack leaves a Metal5 pad on its rail. The Metal5 straps come from a
grid of their own (in one grid with the rails the generator counts the rails
between two parallel straps as unconnected), so nothing kept their VSS
straps off the VDD pads: 460 of them overlapped.

The Metal5 straps now lie centred on rails of their own net. Rails sit on the
row edges from the core's edge at 7.56 um, VSS on even edges and VDD on odd
ones, 3.78 um apart; a strap pair is 2.2 um wide with 1.58 um between, and
the pitch is twelve rows (45.36 um). A pad of the other net is then 2.4 um
from the nearest strap. The grid stage now fails on any Metal5 shape of one
supply within the layer's spacing (0.21 um) of the other. On the old strap
settings the check fails:

::

   Metal5 supply shapes closer than 0.21 um to the other supply: 460 {VDD (1389.235 472.190) near VSS (1080.500 470.060)} ...
   Error: 3_pdn_old.tcl, 228 460 Metal5 shapes of one supply within spacing of the other

and on the new ones it finds 0.

The grid of R3 still broke drc where a Metal5 strap of one net lay on a rail
of its own net: the strap's TopVia1 array and the rail stack's TopVia1 row
overlapped (994 TV1.a and 46 TV1.b errors):

::

   fail rule/TV1.a: 994 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1459.18, 1194.48) in caf_top ...

The straps now lie midway between two rails, 0.48 um clear of every pad, and
the grid stage also fails on overlapping supply vias of one cut layer. On
R3's strap offset that check finds 520 overlaps, and on R5's none.

Partitions misplaced in the top GDS
-----------------------------------

A drc run of the top on R1's database reported 1,856 LU.a errors (P+Activ in
NWell over 20 um from a tie), all in the lower left part of the die, and R5's
first lvs found the cells different:

::

   fail gds/cells: 6 cells differ between the GDS and the database: u_part1 (caf_part) is not at (528.96, 1347.15) in the GDS ...

The stream script handed the partition's LEF to KLayout by a path relative to
the checkout, which the reader looks for beside the DEF. It warned and went
on, so the partition had no size, and the three rotated or mirrored
instances were placed by their origin alone, over u_part0 and the spine. The
script now makes every LEF path absolute, fails on a missing LEF, and fails
when a macro does not stand at the DEF's location (three misplaced on the old
handling, none now). R5's lvs passes on the GDS streamed again.

Top pins
--------

R3's drc found 11 M2.d errors (Metal2 area under 0.144 um2) at the north
pins: the eleven unread inputs have no wire, and a pin of 0.2 x 0.6 um holds
0.12 um2. Pins are now 0.2 x 0.8 um.

Register names
--------------

The rtl check of R1 found 180 registers of the schedule's candidate list
whose next states differ from the RTL, and 90 without a partner. Memory
inference had merged pairs of the eight list entries into four 90-bit words,
so the netlist's ``list[2][k]`` held what the RTL calls entry 4 or 5. The
synthesis script now runs the coarse steps itself with ``memory -nomap
-nowiden``: the list comes out as ``list[0..7][0..44]``, and the partition's
netlist is byte for byte the same as before.

Candidate list clock gate
-------------------------

Sign-off of R1 missed setup by 0.563 ns at the slow corner from
``m_axis_tready`` into the enable of the list's clock gate. The gate's latch
takes its clock 1.12 ns after the port, while the port budget counts from
the registers' mean arrival of 3.8 ns, so the enable had 0.4 ns from the
port. The gate now opens on registered terms (a window's list landing, or
the stream valid), and ``m_axis_tready`` selects the shift at the registers'
inputs. The registers take 360 more multiplexers.

Filter accumulator
------------------

Sign-off of R1 also missed by 0.269 ns, and flat timing by 0.587 ns, in the
filter's 28-bit accumulator: ABC maps the add as a ripple of 25 NAND stages.
The accumulator is now two 14-bit halves, and the low half's carry enters the
high half one cycle later; the value, high x 2^14 + carry x 2^14 + low, is
exact, and the branch output adds the last carry in. Unplaced, the worst path
fell from 5.43 to 3.86 ns at the slow corner. A Kogge-Stone map for the fine
step had been named in the script but never reached the step that uses it;
tried there, it changed the path by 0.25 ns, since ABC restructures the
adder, and it is not used.

Partition clock slew and capacitance
------------------------------------

P7's clocks check found one register clock pin at 160.7 ps of slew at
typical (limit 150 ps). The tree builder had left it on a net that feeds
four leaf buffers over 300 um. The tree stage now moves the registers of any
clock net that also feeds tree buffers behind a buffer of their own (12
nets); P8 passes clocks.

P8's electrical check then found a buffer at 311 fF against 300 fF, driving a
700 um wire to an SRAM data pin. The route step's timing ECO repairs on
estimated wires; the route step now extracts after its last detailed route,
upsizes every driver over a capacitance or slew limit within its family,
legalizes only those cells and routes their nets again.

The top's route step has the same electrical ECO. In R4 it upsized one
buffer on the scan enable's tree (402.7 fF in R3's shift mode); in R5 one
buffer, and it reported the filter SRAM's output, which it cannot upsize.

Skew across both levels
-----------------------

Flat timing on R1 gave 0.815 ns of register arrival spread at the slow
corner (limit 0.7 ns): the top's registers spread over 0.64 ns, and the
partitions' over 0.54 ns. The top tree now pads leaf nets up to within
0.35 ns of the latest register instead of 0.55 ns. On R5 flat timing gives
0.561 ns at slow (3.380 to 3.941 ns) and 0.262 ns at fast.

Top clock leaves
----------------

R3's clocks check found 20 register clock pins over 150 ps of slew at
typical, up to 165.2 ps. The leaf buffer of one of them stood 800 um from its
eight registers: legalizing the tree after the builder moved 182 of its
buffers by more than 20 um, the furthest by 458 um. The tree stage now gives
every leaf net whose sinks lie far from its driver a buffer at the sinks'
centre, and splits leaf nets whose sinks lie apart (378 buffers in R5); R5
passes clocks. Two nets came back in every round and took a buffer each
time; the record of R5 counts them among the 378.

Top setup
---------

With the list gate and the accumulator changed, R3 and R4 (tree-stage setup
margin 0.05 ns; the same figures to the route) went from +0.04 ns at the tree stage to -0.675 ns once routed and
extracted, and -0.221 ns after the route ECO, in the FFT's second-stage
adders and the capture's pair registers. R5 repairs setup at the tree stage
with a margin of 0.4 ns, which reached +0.388 ns there: routed and extracted
it read -0.278 ns, and -0.305 ns in the final flow report. Sign-off reads
-0.130 ns on 10 endpoints, all in the filter's 4 x 16 partial products.

========================= ============ ============ ============
Run                       tree stage   routed       final
========================= ============ ============ ============
R3, R4, margin 0.05 ns    +0.042       -0.675       -0.221
R5, margin 0.4 ns         +0.388       -0.278       -0.305
========================= ============ ============ ============

Mutants
-------

R1's caf_top mutants caught 25 of 30 (83.3%, bar 85%). One survivor started
the chain merge a cycle late, which moves the request by one cycle inside the
2,600-cycle limit. The schedule from the filter to the request register is
fixed, and the RTL takes 2,288 cycles for every window; the interface now
states that figure, and the bench checks it on every request of every test.
That mutant is caught, 26 of 30 (86.7%).

Sign-off of P9 and R5
---------------------

The partition, run on d6af673 (build of f8ed2f2):

::

   SIGNOFF PASS caf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top, run on d6af673 with the pending list of that time, whose rows for
routing, rtl, lvs, drc, levels and record had nothing left to cover and are
removed since:

::

   FAIL  electrical   17 of 19 items passed, 66 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_filter.u_history.u_macro/A_DOUT[12] 68.62 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst u_filter.u_history.u_macro/A_DOUT[12] 68.62 fF (at most 64), _49928_/X 302.2 fF (at most 300)
   OPEN  slack        41 of 42 items passed, 67 s
           fail setup/func/slow_1p08V_125C: -0.13004 ns (at least 0), u_filter.g_lane[1].coefficient[6]$_DFF_P_/Q to u_filter.product_0[1][17]$_DFF_P_/D; 10 of 9181 endpoints miss, by 0.6902 ns in all
   FAIL  routing      6 of 7 items passed, 247 s
   FAIL  rtl          7 of 8 items passed, 312 s
   FAIL  lvs          11 of 12 items passed, 362 s
   FAIL  drc          3 of 4 items passed, 801 s
   FAIL  levels       1 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL caf_top (not signed off): 23 passed; failed: rtl, routing, drc, lvs, electrical, levels, record; open: slack; not applicable: frozen, rebuilt, faults

Own checks on the same databases (make signoff-own, whose flat timing
failed on the slow func setup, and the floorplan checks run after it):

::

   PASS  register arrival spread across clk 0.262 ns, min 1.310 max 1.572 ns (target 0.7 ns)
   PASS  register arrival spread across clk 0.561 ns, min 3.380 max 3.941 ns (target 0.7 ns)
   RESET_X PASS: 2750 checks of req_valid, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, irq
   SCAN_FLUSH PASS: 11 of 11 chains pass
   flat slow func:  setup WNS -0.305 TNS -1.306 ns, hold WNS 0.132 TNS 0.000 ns
   flat slow shift: setup WNS 14.262 TNS 0.000 ns, hold WNS 0.132 TNS 0.000 ns
   flat fast shift: setup WNS 19.707 TNS 0.000 ns, hold WNS 0.033 TNS 0.000 ns
   flat fast func:  setup WNS 2.324 TNS 0.000 ns, hold WNS 0.033 TNS 0.000 ns
   floorplan caf_part: 22 checks, 0 failed
   floorplan caf_top: 54 checks, 0 failed
