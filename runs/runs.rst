Runs
====

One row per run that reached a stage. Slack is at the slow corner with 5%
OCV derates and 0.225 ns setup uncertainty; before the clock tree it uses
ideal clocks and placement parasitics, and hold is at the fast corner before
any hold repair. Areas are placed cell area plus macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Note
   * - S1
     - caf_part
     - 584cb29
     - synthesis, LANES 4
     - 
     - 
     - 
     - 
     - 
     - 290,577 cells only
     - 20,105 cells
   * - S2
     - caf_part
     - 584cb29, LANES 3 in a scratch copy
     - synthesis, LANES 3
     - 
     - 
     - 
     - 
     - 
     - 254,975 cells only
     - 16,995 cells, so LANES is 3
   * - S3
     - caf_top
     - eb95d7d
     - synthesis, LANES 4
     - 
     - 
     - 
     - 
     - 
     - 397,547 cells only
     - 24,220 cells of its own
   * - P1
     - caf_part
     - 584cb29
     - detailed placement
     - +0.173
     - 0
     - -0.30
     - not routed
     - not routed
     - 536,536
     - 86.3% of an 873 x 726 um core: outline too small
   * - P2
     - caf_part
     - 86e257c
     - detailed placement
     - +0.11
     - 0
     - -0.52
     - not routed
     - not routed
     - 537,102
     - 54% on 1,086 x 919 um, LANES 4
   * - P3
     - caf_part
     - 38214e6
     - detailed placement
     - +0.39
     - 0
     - -0.06
     - not routed
     - not routed
     - 494,567
     - 50%, LANES 3
   * - T1
     - caf_top
     - eb95d7d
     - power grid, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - pdngen ran 30 minutes in the top grid and was stopped
   * - T2
     - caf_top
     - eea1f3a
     - detailed placement
     - -3.380
     - -113.9
     - -0.66
     - not routed
     - not routed
     - 525,106 cells
     - 56.9% of the T's rows; filter multiplier misses
   * - T3
     - caf_top
     - eea1f3a, scratch session
     - setup repair on T2
     - -2.958
     - -66.3
     - 
     - not routed
     - not routed
     - 
     - repair_timing alone does not close the multiplier
   * - C1
     - caf_part
     - a368de8
     - clock tree, setup and hold repair
     - +0.087
     - 0
     - +0.020
     - not routed
     - not routed
     - 
     - hold buffers 2.1% of cell area, register spread 0.39 ns
   * - G1
     - caf_part
     - a368de8 with an uncommitted route stage
     - global route, stopped
     - -2.434
     - -255
     - -0.137
     - 470 edges
     - not routed
     - 
     - overflow packed in the north-east corner under the link pins
   * - T4
     - caf_top
     - 594cdf2
     - detailed placement
     - +0.006
     - 0
     - 
     - not routed
     - not routed
     - 
     - filter products split in three, 56.6% of the T
   * - P4
     - caf_part
     - 594cdf2, old die
     - detailed route
     - +0.034
     - 0
     - +0.013
     - 0
     - 0
     - 
     - density 0.65; 3 antenna violations left, 9 min detailed route
   * - T5
     - caf_top
     - 29275c2
     - detailed placement
     - -0.023
     - -0.023
     - 
     - not routed
     - not routed
     - 
     - frozen die, 59.7% of the T, partition views after its tree
   * - P5
     - caf_part
     - 29275c2
     - GDS and full sign-off run
     - -0.799
     - -20.6
     - +0.032
     - 0
     - 19,700 min-area
     - 906,990 die
     - flow saw +0.123: budgets from an ideal clock, patches lost to extraction
   * - H1
     - caf_top
     - 29275c2 with the clock stage
     - clock tree
     - -1.873
     - -52.7
     - -0.735
     - 
     - 
     - 
     - tap spread 0.001 ns, skew 0.572 ns; rst_n across the die misses
   * - P6
     - caf_part
     - e8c4e34
     - GDS and full sign-off run
     - -0.079 (recovery)
     - -1.3
     - +0.048
     - 0
     - 0
     - 906,990 die
     - budgets from the built tree: 19 checks pass; SRAM pins over 64 fF, reset tree of buf_1
   * - P7
     - caf_part
     - 161105c
     - GDS and full sign-off run
     - +0.128
     - 0
     - +0.048
     - 0
     - 0
     - 906,990 die
     - 23 checks pass; one clock pin at 160.7 ps of slew (typical) fails clocks
   * - T6
     - caf_top
     - 161105c with the route fixes
     - global route
     - -0.783
     - -9.9
     - +0.030
     - 0
     - not routed
     - 
     - clock tree: tap spread 0.001 ns, skew 0.680 ns, insertion 4.255 ns; top hold buffers 2.6%
   * - R1
     - caf_top
     - 161105c with the route fixes of cabdc90
     - GDS and full sign-off run
     - -0.563
     - -1.5
     - +0.066
     - 0
     - see record
     - 4,982,984 die
     - flat -0.587 ns and skew 0.815 ns; one VDD-VSS short from the grid; 180 registers fail rtl
   * - R2
     - caf_top
     - 030b191
     - final stage with grid repair, sign-off run
     - -0.563
     - -1.5
     - +0.066
     - 0
     - stopped
     - 
     - short gone, 1,387 cells cut off VDD: repair taken out (1ef2831)
   * - P8
     - caf_part
     - 86857e0
     - GDS and full sign-off run
     - +0.299
     - 0
     - +0.043
     - 0
     - 0
     - 906,990 die
     - clocks pass after the stray-sink buffers; one buffer at 311 fF (limit 300)
   * - P9
     - caf_part
     - f8ed2f2
     - GDS and full sign-off run
     - +0.299
     - 0
     - +0.043
     - 0
     - 0
     - 906,990 die
     - electrical ECO upsized that buffer; SIGNOFF PASS (run again on d6af673)
   * - R3
     - caf_top
     - 510ad3c, partition P8
     - GDS and full sign-off run
     - -0.111
     - -0.111
     - +0.057
     - 0
     - 1,051
     - 4,982,984 die
     - grid short, rtl and lvs fixed; TopVia1 overlaps and pin areas in drc; 20 clock pins over 150 ps
   * - R4
     - caf_top
     - fe21421, partition P9
     - detailed route
     - 
     - 
     - 
     - 0
     - not run
     - 
     - electrical ECO upsized one scan-enable buffer; superseded by R5
   * - R5
     - caf_top
     - d6af673, partition P9
     - GDS and full sign-off run
     - -0.130
     - -0.690
     - +0.053
     - 0
     - 0
     - 4,982,984 die
     - lvs, routing, rtl, clocks and levels pass; two capacitance limits; flat -0.305 ns, skew 0.561 ns
   * - P10
     - caf_part
     - e67b59d
     - GDS and sign-off
     - +0.090
     - 
     - -0.138
     - 0
     - 0
     - 346,980 cells (um2)
     - synthesis at the binding 5.0 ns target; the 90% electrical ECO upsized a register ahead of an SRAM data pin: hold miss
   * - R6
     - caf_top
     - e67b59d, partition P9
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - SRAM pin buffer on A_CLK: the tree skipped the core net, insertion up to 7.25 ns; stopped
   * - R7
     - caf_top
     - a463b3e, partition P9
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - as R6 without -obstruction_aware: the same tree line for line; stopped
   * - R8
     - caf_top
     - 9987977, partition P9
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - a long-wire buffer of the tree beyond 100 rows of a free site (DPL-0036)
   * - R9
     - caf_top
     - 6765ce4, partition P9
     - global route
     - -0.826
     - -10.340
     - +0.040
     - 0
     - 
     - 
     - skew 0.728 ns with 12 tap delay stages; estimates scaled as extracted
   * - R10
     - caf_top
     - d9331e7, partition P9
     - detailed route
     - -0.169
     - -2.006
     - -0.015
     - 0
     - 0
     - 
     - routed before the ECO; skew 0.468 ns; the ECO stopped on RSZ-0074
   * - C1
     - both
     - d9331e7, clean clone, make signoff
     - partition sign-off; top detailed route
     - +0.090 part, -0.038 top
     - -0.075 top
     - -0.086 part, -0.045 top
     - 0
     - 0
     - 
     - partition SIGNOFF FAIL on one hold endpoint; top routed clean, stopped in the ECO on RSZ-0074, no top GDS or sign-off
   * - P11
     - caf_part
     - 7404a7f
     - GDS and sign-off
     - +0.093
     - 
     - +0.086
     - 0
     - 0
     - 348,050 cells (um2)
     - SIGNOFF PASS when run with --record (figures in signoff.csv); without it only record failed, on P9's figures; hold repaired to 0.08 ns in three ECO rounds
   * - R11
     - caf_top
     - 549d4c5
     - detailed route from C1's global route, ECO round 1
     - -0.038
     - -0.075
     - -0.045
     - 0
     - 0
     - 
     - C1's partition views; stopped in the ECO's setup repair on EST-0104 (estimate made before fill removal)
   * - E1
     - caf_top
     - 5418019
     - ECO round alone on R11's routed database
     - +0.103
     - 0
     - +0.030
     - 
     - 
     - 
     - estimate renewed after fill removal; 5 upsizes, 5 pin swaps, 41 hold buffers; not rerouted
   * - C2
     - caf_top
     - 549d4c5, top route at 5418019
     - routed, ECO round 1
     - -0.110
     - -0.180
     - -0.068
     - 0
     - 0
     - 
     - clean clone; partition SIGNOFF PASS (same figures as P11); stopped in the ECO's buffer removal (Resizer::stitchTrees crash)
   * - E2
     - caf_top
     - 24055c7
     - ECO round alone on C2's routed database
     - +0.018
     - 0
     - +0.080
     - 
     - 
     - 
     - sizing and pin swaps only: 6 upsizes, 9 pin swaps, 151 hold buffers; not rerouted
   * - G2
     - caf_top
     - 5418019
     - global route alone on C2's tree database
     - -0.726
     - -16.702
     - -0.545
     - 0
     - 
     - 
     - no partition edge diodes, no repair; inner clock nets mostly on Metal4 and below
   * - G3
     - caf_top
     - 5418019
     - global route with edge diodes on C2's tree database
     - -2.217
     - -25.551
     - -0.632
     - 0
     - 
     - 
     - as C2's global route; one detoured net into pair_data[45]
   * - G4
     - caf_top
     - 5418019
     - global route, signals on Metal2 to Metal5
     - -4.438
     - -49.606
     - -0.176
     - 11,834
     - 
     - 
     - inner clock nets on Metal5 and TopMetal1; TopMetal1 overflows
   * - C3
     - both
     - 5418019, route at 24055c7
     - GDS and sign-off, own checks
     - +0.163 top, +0.093 part
     - 0
     - +0.079 top, +0.086 part
     - 0
     - 0
     - 
     - caf_part SIGNOFF PASS; caf_top FAIL on one slew net (19 pins, 2.661 ns against 2.507 ns, driver without a larger size) and a stale pending row for slack; flat timing -0.175 ns, skew 0.744 ns at slow
   * - E3
     - caf_top
     - d31228a
     - ECO buffer step alone on C3's routed database
     - 
     - 
     - 
     - 
     - 
     - 
     - the nand2_2 without a larger size gets a sg13g2_buf_8 beside it; not rerouted
   * - C4
     - both
     - 24055c7, route at d31228a, signoff at 0ff4e58
     - GDS and sign-off, own checks
     - +0.093 part
     - 0
     - +0.086 part, +0.079 top (flow)
     - 0
     - 0
     - 
     - caf_part SIGNOFF PASS; caf_top: every check passed up to DRC and LVS, which were still running when recorded; route ECO: one buffer for the driver without a larger size, flow slack -0.062 ns; flat timing -0.175 ns, skew 0.744 ns at slow; budgets, layers and handover fail
   * - C4 (decks)
     - caf_top
     - 24055c7, route at d31228a, signoff at 0ff4e58
     - sign-off, LVS
     - 
     - 
     - 
     - 
     - 
     - 
     - LVS found no passing report for caf_part, whose sign-off ran again during the top's run (its report was rewritten 11 minutes after the top's run began); DRC did not end before the run was stopped
   * - A2
     - caf_top
     - C4's GDS
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - 24 gates over the ratio of 220, the highest 946.9, at the partitions' inner edges (Antenna record)
   * - P12
     - caf_part
     - 6eb9759
     - route and ECO from C4's clock tree, new scan budgets
     - +0.121
     - 0
     - -0.103 (fast)
     - 0
     - 0
     - 
     - setup repair in the ECO rounds took -0.227 ns to +0.121 ns; two scan chain heads kept a hold miss (RSZ-0064)
   * - P13
     - caf_part
     - 0d9ba20
     - route and ECO from C4's clock tree
     - +0.125
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 
     - ``scan_in`` minimum 0.0 ns; no hold delay cell needed; flow slack with the kit's Liberty
   * - T7
     - caf_top
     - 0d9ba20
     - tree, route and ECO from C4's placement and partition
     - +0.085
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 
     - clock wire estimate 1.0 ohm/um; top register spread 0.519 ns routed (flow extraction, first round) against 0.744 ns in C4; ECO round 3 clean
   * - C5
     - both
     - c5d46cb
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.254 top
     - 0
     - +0.066 part, +0.033 top
     - 0
     - 0
     - 519,219 part, 4,284,587 top
     - one ``make signoff`` from a clean clone, 2 h 18 min; caf_part and caf_top SIGNOFF PASS, and again with ``--release``; flat timing +0.094 ns setup, +0.023 ns hold; skew 0.643 ns; budgets fail on u_part3's ``cout_*`` minimum (-0.233 ns), layers fail, handover fails on the signed-off RTL
   * - A3
     - caf_top
     - C5's GDS
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - 18 gates over the ratio of 220, the highest 1148.0, inside the partitions near their edges facing the spine and channel (Antenna record)
   * - T8
     - caf_top
     - balance branch, from c5d46cb
     - tree, route and ECO from C5's placement and partition
     - +0.104
     - 0
     - +0.076 (fast)
     - 0
     - 0
     - 
     - partition insertion from the views' arcs; 13 tap delay stages; u_part3 ``cout_*`` minimum -0.035 ns at slow (C5 -0.233 ns), flat skew 0.496 ns, flow extraction; not signed off
   * - M1
     - caf_top
     - 2acccbb (branch handover), ``patience = 40`` in a scratch copy
     - sign-off's mutant check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, as with ``patience = 4``; the proofs of the five survivors stop at a 20 s CPU limit either way (Hand-over fix and the mutant bar)
   * - N1
     - caf_part
     - dbfe88b (branch antenna), from C6's partition tree
     - GDS, then C5's top DEF streamed with it and the stricter antenna deck
     - +0.126
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 
     - port diodes moved beside the gates they protect after hold repair; 14 gates over 220, the highest 694.6 (C5 18 and 1148.0); the router joined some diodes on Metal5; not a fix, not in C6 (Antenna record)
   * - C6
     - both
     - 8cfc154
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.259 top
     - 0
     - +0.066 part, +0.053 top
     - 0
     - 0
     - 519,219 part, 4,282,550 top
     - one ``make signoff`` from a clean clone, 2 h 52 min beside other work; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (25 of 30 since the hand-over fix); flat timing +0.101 ns setup, +0.022 ns hold; skew 0.567 ns; budgets fail on u_part3's ``cout_*`` minimum (-0.025 ns), layers fail; handover passes; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran
   * - T9
     - caf_top
     - 2bff4e0 (branch budget), from C6's placement and partition
     - tree, route and ECO
     - +0.042
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 
     - u_part3's early arcs derated during the tree stage's hold repair so that its earliest clock-to-output lands on the partition's mean; 160 hold buffers in that repair (C6 145); every budget holds, u_part3 ``cout_*`` minimum +0.009 ns slow and +0.053 ns fast (C6 -0.025 and -0.014 ns); flat skew 0.593 ns; worst setup inside the filter; flow extraction. Sign-off on T9's database (GDS streamed by hand with flow/gds.py): SIGNOFF OPEN on the mutant bar alone, setup +0.211 ns, hold +0.048 ns; ``make budgets`` on sign-off's extraction passes, u_part3 ``cout_*`` minimum +0.021 ns slow, +0.001 ns fast
   * - A4
     - caf_top
     - C6's GDS
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - 14 gates over the ratio of 220, the highest 1035.4, on hold delay cells of partition port nets (Antenna record)
   * - M2
     - caf_top
     - 01e96ef, sign-off 1.6d
     - sign-off's mutant check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, the same five survivors; each survivor's proof runs under ``prlimit --cpu=20`` and leaves an empty log, with ``patience = 4`` (Hand-over fix and the mutant bar)
   * - M3
     - caf_top
     - b6f05be (branch survivors)
     - ``make survivors``, the port-trace check of the five mutant-check survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - survivors 4, 11, 18, 23 and 30 each trace every clk and hclk output port the same as the unmutated design in all twelve bench runs (28 min, 2 jobs); the control mutation (``u_part1.u_merge.own_ready`` inverted, caught by sign-off) differs in all 24 traces and fails; a patch that does not apply, or changes nothing, fails; whether each patched signal ever took another value inside the design was not measured (Hand-over fix and the mutant bar)
   * - N2
     - caf_top
     - 6c00b73 (branch antenna2), from C6's placement and partition
     - tree, route, ECO, GDS and the stricter antenna deck
     - +0.045
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 
     - a diode in the top beside each of the 468 partition input pins, placed 21 to 79 um from its pin (the H slots keep cells away); the stricter deck finds no gate over 220 and 4 between 200 and 220 (highest 203.8), against 14 over 220 on C6; flow extraction, 4 threads; the tree stage also carries the budget margin of 6e7840a; named trial X in the message of merge 5ee125d (Antenna record)
   * - A5
     - caf_top
     - C6's GDS, ``make antenna-strict`` at 54f8235
     - stricter antenna deck as an own check
     - 
     - 
     - 
     - 
     - 
     - 
     - 14 gates over 220, the highest 1035.4, as in A4; ANTENNA FAIL, exit 1 (the check seen to fail on a bad input); 14 min on one core
   * - M4
     - caf_top
     - fa21837
     - ``make survivors``, 6 jobs
     - 
     - 
     - 
     - 
     - 
     - 
     - SURVIVORS PASS, each of the five survivors with equal clk and hclk traces in all twelve runs; 9 min
   * - C7
     - both
     - 6e7840a
     - GDS, sign-off, own checks
     - +0.329 part, +0.204 top
     - 0
     - +0.066 part, +0.049 top
     - 0
     - 0
     - 519,219 part, 4,282,709 top
     - one ``make signoff`` from a clean clone, 2 h 14 min beside other work; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; the top's hold repair against u_part3's output budget with a 0.05 ns margin: every budget holds (u_part3 ``cout_*`` minimum +0.185 ns slow, +0.074 ns fast); flat timing +0.029 ns setup (filter), +0.017 ns hold; skew 0.560 ns; layers fail (299 top clock nets on TopMetal1, three H nets below Metal5); without the top's diodes at the partition inputs, ``make antenna-strict`` on C7's GDS (run A6) finds 14 gates over 220, the highest 1037.9
   * - A6
     - caf_top
     - C7's GDS, ``make antenna-strict`` at d8288d2
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - 14 gates over 220 (highest 1037.9) and 2 between 200 and 220; ANTENNA FAIL; the same places as in C6
   * - C8
     - both
     - 5ee125d
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.218 top
     - 0
     - +0.066 part, +0.055 top
     - 0
     - 0
     - 519,219 part, 4,285,734 top
     - one ``make signoff`` from a clean clone, 2 h 26 min beside other work; the top's diodes at the 468 partition inputs and the budget margin of C7; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; flat timing +0.024 ns setup (FFT), +0.022 ns hold; skew 0.688 ns; own checks fail on the layers (routing layers) and on the budgets' link rule, which took the new diodes on u_part0 to u_part3's links for top loads (run D1 with the corrected rule passes); handover, scan flush, reset and floorplan pass; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran
   * - A7
     - caf_top
     - C8's GDS, ``make antenna-strict`` at 54f8235
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - ANTENNA PASS: no gate over 220, 4 between 200 and 220, the highest 203.8, as in N2; 13 min
   * - D1
     - both
     - C8's sign-off output, ``make budgets`` at ddea40e
     - partition budgets in flat timing
     - 
     - 
     - 
     - 
     - 
     - 
     - every budget holds at both corners and in both modes; u_part3 ``cout_*`` minimum +0.177 ns slow, +0.065 ns fast; the link rule passes over the top's antenna diodes
   * - Q1
     - caf_top
     - 1bf1430 (branch gatebuf), from C8's placement and partition
     - tree, route, ECO and GDS
     - +0.031
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - 
     - a ``sg13g2_buf_8`` beside each of the three clock gates whose tree root lies 367 to 468 um away; the top's registers arrive from 3.312 to 3.810 ns at slow, spread 0.498 ns (C8 3.166 to 3.853 ns, 0.687 ns, same reading); 460 hold buffers (C8 435); flow extraction, 4 threads; not signed off, not in release 1.2
   * - C9
     - both
     - cc6afda
     - GDS, sign-off, own checks
     - +0.329 part, -0.002 top
     - 0 part, -0.002 top
     - +0.066 part, +0.049 top
     - 0
     - 0
     - 519,219 part, 4,294,670 top
     - one ``make signoff`` from a clean clone with the clock-gate buffers of Q1, 2 h 23 min; caf_part SIGNOFF PASS; caf_top SIGNOFF FAIL: setup -0.002 ns at slow on ``s_axis_tvalid`` to ``pair_tuser`` (the flow read +0.031 ns), mutant bar open; top power 101.5 mW, IR 0.381%; own checks: flat setup -0.096 ns on the same path, hold +0.018 ns, skew 0.526 ns slow, budgets, scan flush, reset, handover, floorplan and survivors pass; layers fail (290 nets, 2 H nets); ``make antenna-strict`` wrote no report, since the deck took the relative report path from the layout's folder (fixed at 7f17fe0)
   * - L1
     - caf_top
     - the global-route change of 857a787 (branch layers), stage by stage from Q1's tree database
     - global route, route, ECO, final
     - +0.046
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - 
     - first global route before the constraints are read, the H alone typed as clocks; non-H nets with TopMetal1 guides 1,594 to 0, TopMetal1 demand 4.56% to 0.20%, trunk back on TopMetal1; routed: 1 non-H net on TopMetal1 (a diode's reroute, hence the signal range after detailed routing), all 18 H nets pass; top register spread 0.453 ns, tap spread 0.010 ns; flat setup -0.037 ns on ``s_axis_tvalid`` (Q1 read -0.077 ns the same way); flow extraction, 4 threads; the detailed-route stage ended with a segmentation fault in the router's ``endIncremental`` after writing its outputs
   * - C10
     - both
     - 857a787 (branch layers)
     - GDS, sign-off, own checks
     - +0.329 part, +0.001 top
     - 0
     - +0.066 part, +0.065 top
     - 0
     - 0
     - 519,219 part, 4,295,124 top
     - one ``make signoff`` from a clean clone, 2 h 17 min beside other runs; only the H typed as clocks in the top's global step; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar alone (setup +0.001 ns, 101.7 mW, IR 0.359%); own checks: ``make layers-final`` passes both rules (37,993 nets on Metal1 to Metal5, 18 H nets), budgets, scan flush, reset, handover, floorplan and survivors pass; flat setup -0.107 ns on ``s_axis_tvalid`` to ``pair_data[44]``, hold +0.036 ns, skew 0.505 ns slow; ``make antenna-strict`` wrote no report (path fault of C9)
   * - A8
     - caf_top
     - C10's GDS, ``make antenna-strict`` at 7f17fe0
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - ANTENNA PASS: no gate over 200; run once with absolute and once with relative paths, both pass
   * - C12
     - both
     - 76f291c (branch layers)
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone, 2 h 24 min beside other runs; C10 with the route stage's two setup margins (ECO clean from +0.05 ns, ``s_axis_*`` at 3.6 ns); four ECO rounds; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (101.7 mW, IR VDD 0.25%, VSS 0.359%); flat setup +0.085 ns (filter), hold +0.030 ns; skew 0.504 ns slow, 0.217 ns fast; tap spread 0.010 ns; layers, budgets, scan flush, reset, handover and floorplan pass; ``make antenna-strict`` wrote no report (path fault of C9; A9 on the same GDS passes); ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.3
   * - A9
     - caf_top
     - C12's GDS, ``make antenna-strict`` at 7f17fe0
     - stricter antenna deck
     - 
     - 
     - 
     - 
     - 
     - 
     - ANTENNA PASS: no gate over 200
   * - M5
     - caf_top
     - 5b79355, sign-off 1.6d
     - sign-off's mutant check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, the same five survivors; each proof again under ``prlimit --cpu=20`` with an empty log; 197 s (Hand-over fix and the mutant bar)
   * - V1
     - caf_top
     - 5b79355 with a reach count in the trace wrapper, uncommitted
     - ``make survivors`` with the count where the change would reach a register, 3 jobs
     - 
     - 
     - 
     - 
     - 
     - 
     - traces equal for all five; 11 and 18 reached in no run (SURVIVOR FAIL for both: the new rule seen to fail); 4 in 12 runs, 23 in 10, 30 in 1; 21 min (Hand-over fix and the mutant bar)
   * - V2
     - caf_top
     - V1 with the count at the operator and the ``equal_power`` search in the ties run, uncommitted
     - ``make survivors``, 4 jobs
     - 
     - 
     - 
     - 
     - 
     - 
     - the unmutated ties run fails: the new search found ``m_axis_tready`` still under the test's control, so no candidate was taken; the test now sets the sink to always ready
   * - B1
     - caf_top
     - V2 with the sink fix, uncommitted
     - sign-off's design and bench checks
     - 
     - 
     - 
     - 
     - 
     - 
     - PASS, 12 runs, 47 s; the ties run completes both searches
   * - V3
     - caf_top
     - B1's files
     - ``make survivors``, 4 jobs
     - 
     - 
     - 
     - 
     - 
     - 
     - all five PASS; 11 counted in every cycle, also where no insertion used the compare (1,427 cycles in 9 runs), so the count was narrowed to insertions
   * - M6
     - caf_top
     - B1's files, sign-off 1.6d
     - sign-off's mutant and coverage checks
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 25 of 30, the same survivors; coverage PASS (Hand-over fix and the mutant bar)
   * - V4
     - caf_top
     - the files committed as 4f29068
     - ``make survivors``, 4 jobs
     - 
     - 
     - 
     - 
     - 
     - 
     - all five PASS with equal traces in 24 of 24; reach in the unmutated runs: 4 in 12 runs (487,959 cycles), 11 in 1 (90, the ``equal_power`` search), 18 in 10 (40), 23 in 10 (111,726), 30 in 1 (4); control differs (workload, clk cycle 24,262) and fails; 16 min (Hand-over fix and the mutant bar)
   * - C13
     - both
     - 5b79355
     - GDS, sign-off, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone, 2 h 13 min beside other runs; recorded figures and GDS of both levels the same as C12's (``strmcmp``); every own check passes, ``make antenna-strict`` too (no gate over 200); caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (Repeat runs C13 and C14)
   * - C14
     - both
     - 4f29068
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.271 top
     - 0
     - +0.066 part, +0.062 top
     - 0
     - 0
     - 519,219 part, 4,295,468 top
     - one ``make signoff`` from a clean clone, 2 h 12 min beside C13 and other runs; the partition's GDS the same as C12's; the top's differs from the first ECO round's incremental global route on, three ECO rounds; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (101.7 mW, IR VDD 0.25%, VSS 0.359%); flat setup +0.072 ns, hold +0.034 ns; skew 0.505 ns slow, 0.218 ns fast; tap spread 0.010 ns; every own check passes, the stricter antenna deck (no gate over 200) and ``make survivors`` with reach among them; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.4 (Repeat runs C13 and C14)
   * - E4
     - caf_top
     - 0c1adbf, scratch stage script
     - route stage from C14's global route, first ECO round, 7 threads
     - -0.401
     - -2.267
     - -0.017
     - 
     - 
     - 
     - lists the 1,522 nets on the 859 changed cells with their addresses: address order equals id order; 277,722 guides after the round's incremental global route; stopped after the first round (Repeat runs C13 and C14)
   * - E5
     - caf_top
     - 0c1adbf, scratch stage script
     - as E4, beside it, with 20,000 nets created and deleted before detailed routing
     - -0.401
     - -2.267
     - -0.017
     - 
     - 
     - 
     - the same 1,522 nets in the same order as E4; 277,723 guides, as C13; stopped after the first round; reservation not kept (Repeat runs C13 and C14)
   * - K1 to K6
     - caf_top
     - 0c1adbf, scratch script
     - ECO and incremental global route in a fresh session on C14's last route check database
     - +0.087
     - 0
     - +0.079
     - 
     - 
     - 
     - setup repaired to 0.3 ns, hold to 0.15 ns, 1,601 cells new, resized or moved; K1 to K4 at 3 threads, K5 and K6 at 7; all six guide files the same (403,793 lines) (Repeat runs C13 and C14)
   * - K7, K8
     - caf_top
     - 0c1adbf, with the route stage's malloc perturbation of 213099f
     - route stage from C14's global route, 7 threads, side by side
     - +0.100
     - 0
     - +0.079
     - 
     - 0
     - 4,295,545 top
     - ``6_route.odb`` byte for byte the same as C13's in both (one MD5 sum); 277,723 guides after the first ECO round; four ECO rounds; 2,785 and 2,767 s (Repeat runs C13 and C14)
   * - K9
     - caf_top
     - as K7
     - as K7, beside C15
     - +0.100
     - 0
     - +0.079
     - 
     - 0
     - 4,295,545 top
     - the same route database as C13, K7 and K8; 2,996 s (Repeat runs C13 and C14)
   * - K10
     - caf_part
     - 0c1adbf, with the malloc perturbation of 213099f
     - route stage from C14's global route, 4 threads, beside C15
     - +0.123
     - 0
     - +0.080
     - 
     - 0
     - 519,219 part
     - ``6_route.odb`` byte for byte the same as C12's to C15's, which ran without the perturbation; 1,642 s (Repeat runs C13 and C14)
   * - C15
     - both
     - 213099f
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone, 2 h 22 min beside K9, K10 and other runs; the top's route stage, with glibc's malloc perturbation, wrote C13's route database byte for byte, and the GDS of both levels equals C13's (``strmcmp``); recorded figures the same as C12's; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (25 of 30, the same five survivors; 101.7 mW, IR VDD 0.25%, VSS 0.359%); flat setup +0.085 ns, hold +0.030 ns; skew 0.504 ns slow, 0.217 ns fast; tap spread 0.010 ns; every own check passes, the stricter antenna deck (no gate over 200) and ``make survivors`` with reach among them; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.5 (Repeat runs C13 and C14)
   * - C16
     - both
     - 59beb1f
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone, 2 h 31 min beside C17; both route stages with glibc's malloc perturbation; route databases of both levels byte for byte those of C15 (partition also C12 to C14 and K10, top also C13 and K7 to K9), GDS of both levels equal to C15's (``strmcmp``), recorded figures and excerpts the same as C15's; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (25 of 30, the same five survivors, each proof again under ``prlimit --cpu=20`` with an empty log); every own check passes; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.6 (Repeat runs C13 and C14)
   * - C17
     - both
     - 59beb1f
     - GDS, sign-off, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - a second clean clone of the same commit, started 27 minutes after C16 and run beside it at 8 threads, 2 h 33 min; the same route databases as C16 at both levels, GDS equal to C16's (``strmcmp``), flat-timing, level and budget reports byte for byte the same, sign-off's reports the same but for paths, times and the GDS files' hashes (their date stamps), and every line that the run printed the same but for times; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only (Repeat runs C13 and C14)
   * - C18
     - both
     - 6b45c42
     - GDS, sign-off, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone in a new session, 2 h 43 min beside C19 and the review draws; route databases of both levels byte for byte those of C16, GDS of both levels equal to C16's (``strmcmp``), recorded figures unchanged; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; every own check passes (Repeat runs C13 and C14)
   * - C19
     - both
     - 60d3b10
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone with the testbench of the review draws, 2 h 44 min beside C18; route databases of both levels byte for byte those of C16, GDS of both levels equal to C16's (``strmcmp``), recorded figures unchanged; bench, gate-level runs and coverage pass at both levels (coverage as before); mutants: caf_part 29 of 30 and 18 of 20, caf_top 25 of 30 and 16 of 20 with the same five survivors, each proof again under ``prlimit --cpu=20``; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; every own check passes, ``make survivors`` with reach among them; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.7 (Review draws of the mutant check)
   * - C20
     - both
     - e64abbb
     - GDS, sign-off, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone with release 1.7's testbench, 2 h 30 min, its sign-off and own checks beside C21 and the review runs; route databases of both levels byte for byte those of C16, GDS of both levels equal to C16's (``strmcmp``); mutants: caf_part 29 of 30 and 18 of 20, caf_top 25 of 30 and 16 of 20 with the same five survivors, each proof again under ``prlimit --cpu=20`` with an empty log; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; every own check passes
   * - C21
     - both
     - 4d994fc
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone with release 1.8's testbench (the sample-period sweep of the core reset run), 2 h 35 min beside C20 and the review runs; route databases of both levels byte for byte those of C16, GDS of both levels equal to C16's (``strmcmp``), recorded figures unchanged; bench, gate-level runs and coverage pass at both levels (coverage as before); mutants: caf_part 29 of 30 and 18 of 20, caf_top 25 of 30 and 16 of 20 with the same five survivors, each proof again under ``prlimit --cpu=20`` with an empty log; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; every own check passes, ``make survivors`` among them; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.8 (Traced review-draw survivors)
   * - C22
     - both
     - d5d4d91
     - GDS, sign-off, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone in a new session, 2 h 22 min, partly beside the review runs Y14 to Y18; route databases of both levels byte for byte those of C16, GDS of both levels equal to C16's (``strmcmp``), recorded figures unchanged; mutants: caf_top 25 of 30 with the same five survivors, each proof again under ``prlimit --cpu=20`` with an empty log, and each cone proof of the ``spread`` logs under ``prlimit --cpu=19``; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; every own check passes, ``make survivors`` among them (Hand-over fix and the mutant bar)
   * - C23
     - both
     - 591b5ba
     - GDS, sign-off, release bars, own checks
     - +0.329 part, +0.264 top
     - 0
     - +0.066 part, +0.058 top
     - 0
     - 0
     - 519,219 part, 4,295,545 top
     - one ``make signoff`` from a clean clone with release 1.9's testbench (the exact ``hresetn`` outcome of the reset sweep), 2 h 55 min, partly beside C22's own checks, the review runs Y21 to Y24 and a CI run; route databases of both levels byte for byte those of C16, GDS of both levels equal to C16's (``strmcmp``), recorded figures unchanged; bench, gate-level runs and coverage pass at both levels; mutants: caf_part 29 of 30 and 17 of 20 (control 110's proof cut off, proved equivalent in C22), caf_top 25 of 30 and 16 of 20 with the same five survivors, each proof again under ``prlimit --cpu=20`` with an empty log; caf_part SIGNOFF PASS, caf_top SIGNOFF OPEN on the mutant bar only; every own check passes, ``make survivors`` among them; ``--release``: caf_part PASS, caf_top FAIL on the mutant bar alone; ``make handoff`` ran; release 1.9 (Traced survivors of caf_top's draws)
   * - Y1
     - caf_top
     - 59beb1f (C16's clone), sign-off 1.6d
     - sign-off's mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - a repeat of the pending row's proofs in a new session: 25 of 30 caught, the same five survivors, each proof again under ``prlimit --cpu=20`` with an empty log; 218 s at 8 cores
   * - Y2
     - both
     - 59beb1f (C16's clone)
     - review draws of the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``--seed`` 1, 2 and 3 at caf_top: 24, 25 and 25 of 30 caught; ``--seed`` 1 and 2 at caf_part: 27 and 29 of 30; three survivors showed sequences that the testbench did not play (Review draws of the mutant check)
   * - Y3
     - caf_top
     - 60d3b10
     - sign-off's design and bench checks
     - 
     - 
     - 
     - 
     - 
     - 
     - the testbench with the cases ``part3`` and ``zero_part0`` to ``zero_part3`` and the new transfers of the core reset run: every run passes on the RTL; a first attempt before the cases were written into tests/cases failed the mask and ties runs on the missing files
   * - Y4
     - caf_top
     - 60d3b10
     - review draws and the sign-off draw of the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``--seed`` 1: 25 of 30 (mutant 3 caught by the ties run); ``--seed`` 2: 26 of 30 (mutant 20 caught by the mask run, the ``refuse_error`` control mutant by the core reset run); sign-off draw: 25 of 30, the same five survivors; the inversion of the FFT serializer's ``hold_last`` assignment, made by hand in a scratch copy, fails the workload run with 12 errors (Review draws of the mutant check)
   * - Y5
     - caf_top
     - 60d3b10, C16's netlists
     - sign-off's bench, gate-level and coverage checks
     - 
     - 
     - 
     - 
     - 
     - 
     - every bench and gate-level run passes (24 of 24 gate-level items); coverage 99.6% of lines and 98.7% of branches, as before
   * - Y6
     - both
     - 60d3b10
     - review draws of the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``--seed`` 3 at caf_top: 25 of 30, as in Y2; ``--seed`` 1 and 2 at caf_part: 28 and 29 of 30 (mutant 10 of seed 1, the merge's tie test, now caught by the ties run) (Review draws of the mutant check)
   * - Y7
     - both
     - e64abbb, with the four mutations of 4d994fc
     - port traces of four review-draw survivors (script of ``make survivors``)
     - 
     - 
     - 
     - 
     - 
     - 
     - testbench of release 1.7: ``a_writes_reset``, in 4d994fc's form that holds the count through reset, reached in none of the twelve runs (no ``rst_n`` pulse while an A write buffer holds a sample); ``b_writes_meet``, ``merge_shift`` and ``fft_hold_last`` trace the same in all twelve, reached in 10, 9 and 10 (Traced review-draw survivors)
   * - Y8
     - both
     - e64abbb, with a first sample-period sweep
     - port traces of ``a_writes_reset``
     - 
     - 
     - 
     - 
     - 
     - 
     - twenty ``rst_n`` pulses, each followed by a checked search of ``short`` alone: the held count reached in 1 run, 4 cycles (each partition once), traces still equal, since the search before had left the same samples (Traced review-draw survivors)
   * - Y9
     - both
     - 4d994fc
     - port traces of the four review-draw survivors and of the five of the sign-off draw
     - 
     - 
     - 
     - 
     - 
     - 
     - sweep with ``ties`` between: ``a_writes_reset`` in its held form fails the core reset run (candidate 4 of ``short``, power 0x183A6 against 0x19386); ``b_writes_meet``, ``merge_shift``, ``fft_hold_last`` equal in all twelve runs, reached in 10, 9 and 10; ``make survivors`` passes, the five reached as before (Traced review-draw survivors)
   * - Y10
     - both
     - 4d994fc
     - review draws of the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - testbench of release 1.8: caf_top ``--seed`` 1 to 3 catch 25, 26 and 25 of 30 and 17, 15 and 19 of 20, caf_part ``--seed`` 1 and 2 catch 28 and 29 of 30 and 17 of 20 each, as in Y4 and Y6; control mutant 112 of caf_part's seed 1 (the A write buffer's count without reset) still survives, as it empties in reset (Traced review-draw survivors)
   * - Y11
     - both
     - e704422
     - port traces of ``a_writes_reset`` as sign-off's netlist gives it
     - 
     - 
     - 
     - 
     - 
     - 
     - the count without reset follows its next state in reset: traces equal in all twelve runs, reached in 1 run, 4 cycles (Traced review-draw survivors)
   * - Y12
     - both
     - 0cdb0a8
     - port traces of eight review-draw survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - release 1.8's testbench: ``a_writes_reset``, ``b_writes_meet``, ``merge_shift``, ``fft_hold_last``, ``power_sorted`` and ``hold_real_top`` trace the same in all twelve runs, reached in 1, 10, 9, 10, 5 and 10; ``pass_last_load`` and ``pass_lag_load`` reached in none, so the script fails on them (Traced review-draw survivors)
   * - Y13
     - both
     - 08ac84c
     - ``make survivors-review``
     - 
     - 
     - 
     - 
     - 
     - 
     - the six mutations trace every port the same in all twelve runs, reached in 1, 10, 9, 10, 5 and 10 runs, as in Y12; SURVIVORS PASS in 1,172 s at 4 jobs beside a CI run
   * - Y14
     - both
     - 6042ee2
     - port traces of eleven caf_top review-draw survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - ``make survivors-review-top`` as first written, 4 jobs, 1,747 s: ten trace every port the same in all twelve runs; ``core_clear_remote`` (seed 3, mutant 13) differs in ``reset_sweep`` at clk cycle 17,379 and hclk cycle 6,580, SURVIVORS FAIL (Traced survivors of caf_top's draws)
   * - Y15
     - both
     - 6042ee2
     - port traces of nine caf_top review-draw survivors and the control
     - 
     - 
     - 
     - 
     - 
     - 
     - 1,859 s: the nine trace the same and are reached in no run, so the script fails on them by its rule; the control mutation differs from clk cycle 24,262 of the workload run (Traced survivors of caf_top's draws)
   * - Y16
     - both
     - 6042ee2
     - Y14's and Y15's builds from an all-ones start
     - 
     - 
     - 
     - 
     - 
     - 
     - a script that is not kept; every trace verdict as in Y14 and Y15; five mutations unreached from zeros are reached (Traced survivors of caf_top's draws)
   * - Y17
     - both
     - 9c64393
     - ``make survivors``
     - 
     - 
     - 
     - 
     - 
     - 
     - SURVIVORS PASS, 1,269 s, verdicts and reach as before
   * - Y18
     - both
     - 9c64393
     - ``make survivors-review``
     - 
     - 
     - 
     - 
     - 
     - 
     - SURVIVORS PASS, 1,183 s, as in Y13
   * - Y19
     - caf_top
     - 591b5ba
     - ``reset_sweep`` at 16 hclk phases, design and ``core_clear_remote``
     - 
     - 
     - 
     - 
     - 
     - 
     - the testbench's exact ``hresetn`` outcome: the design passes at every phase (41 to 48 of 48 points checked exactly, the rest within 0.2 ns of a clk edge); the mutation fails at every phase on 2 or 3 points with one clk edge between request and fall (Traced survivors of caf_top's draws)
   * - Y20
     - caf_top
     - 591b5ba
     - review draw ``--seed 3`` of the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - the testbench with the exact ``hresetn`` outcome: 26 of 30 (mutant 13 caught by ``reset_sweep``) and 20 of 20 control mutants, against 25 and 19 in Y10; control 103 set aside by sign-off; 5 min 50 s at 4 jobs (Traced survivors of caf_top's draws)
   * - Y21
     - caf_top
     - 591b5ba
     - ``make survivors-review-top``
     - 
     - 
     - 
     - 
     - 
     - 
     - the ten reached review-draw survivors of caf_top trace every port the same in all twelve runs of the new testbench, reach as in Y14; SURVIVORS PASS in 1,870 s at 4 jobs beside C23 (Traced survivors of caf_top's draws)
   * - Y22
     - both
     - c229d90
     - ``make survivors-review-ones``
     - 
     - 
     - 
     - 
     - 
     - 
     - all runs from all ones: ``done_sync_reset``, ``done_acknowledge_reset``, ``power_data_load``, ``a_writes_slot``, ``merge_lag_tie``, ``pass_last_load`` and ``pass_lag_load`` trace every port the same in all twelve runs, reached in 12, 12, 12, 1, 1, 1 and 1; SURVIVORS PASS in 1,859 s at 3 jobs beside C23 (Traced survivors of caf_top's draws)
   * - Y23
     - caf_top
     - 591b5ba
     - review draws ``--seed 1`` and ``--seed 2`` of the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - the testbench with the exact ``hresetn`` outcome: seed 1 24 of 30 and 17 of 20 (mutant 28 not set aside this time, its cone proof stopped at the CPU limit), seed 2 26 of 30 and 15 of 20 with the survivors of Y10; 12 min at 4 jobs beside C23 (Traced survivors of caf_top's draws)
   * - Y24
     - caf_top
     - 84064e4
     - port traces of ``history_read_enable``
     - 
     - 
     - 
     - 
     - 
     - 
     - seed 1's mutant 28: traces equal in all twelve runs, reached in 10 runs, 69,622 cycles; SURVIVORS PASS in 768 s at 4 jobs beside C23 (Traced survivors of caf_top's draws)
   * - P14
     - both
     - 3b37fe5
     - both levels to GDS (stopped in caf_part's sign-off)
     - +0.101 top (flow)
     - 0
     - +0.079 top (flow, fast)
     - 0
     - 
     - 
     - pilot of ``hresetn`` at the bus's 9.0 ns, on a new machine, 8 threads: the partition's route database is C16's (fe7c273b) and the top's is C16's too (c4ece3a8), so the new input delay changed no repair; stopped once C24 had reached the same point (Reset budget, utilization and hold cells)
   * - F1
     - caf_top
     - 3b37fe5 with 839181d's floorplan check
     - ``make ci-floorplan`` at 4 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - the plan's utilization figure at placement: top cells 540,030.8 um2, four partitions of 327,372.2 um2, 13 SRAMs 733,673.7 um2 over 4,903,071.3 um2, 52.7%, within 50% to 54%; 57 checks, 0 failed (Reset budget, utilization and hold cells)
   * - H2
     - caf_top
     - P14's final database
     - ``hresetn`` paths in OpenSTA, slow, the flow's extraction
     - 
     - 
     - 
     - 
     - 
     - 
     - recovery at the AHB registers +7.12 ns with 9.0 ns outside (+8.12 with 8.0), removal +0.75 ns either way; the bound into the clk side's reset synchronizer +5.65 ns with 16.5 ns as with 15.5 (Reset budget, utilization and hold cells)
   * - B2
     - both
     - 839181d
     - ``make bad-inputs`` on P14's databases
     - 
     - 
     - 
     - 
     - 
     - 
     - each own check seen to fail: half the top's cells removed, utilization 47.2% (FAIL); no partition database (FAIL); 3,000 cells named ``hold_delay_<N>`` and 1,869 buffers given the delay cell's master, 5,384 hold cells, 19.17% (FAIL), where the count of ``hold<N>`` alone gives 515 and 2.3%; 7 s (Reset budget, utilization and hold cells)

Records
-------

.. toctree::

   lanes_and_outline
   top_grid
   top_placement
   part_clock_and_route
   freeze_and_routing
   closure
   closure_causes
   r5_paths
   budgets
   flat_timing
   clock_tree
