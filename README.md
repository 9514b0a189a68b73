# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top routed, run C24](runs/caf_top_6_final.png)

**Release 1.10** carries the figures of run C24: one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone of
839181d, with `build/` linked to an empty folder, on a machine that had not
run the flow before. It took 2 h 54 min. caf_part ends in SIGNOFF PASS, and
again with `signoff run --release`.
**caf_top is not signed off.** It ends in SIGNOFF OPEN, because its mutant
check catches 25 of 30 (bar 85%). Every other check passes, and
`--release` fails on that open item alone. Sign-off would replace a
survivor that changes no output once its proof ends, but each of the five
proofs stops at a fixed CPU limit that the configuration's patience does
not lift. The pending row is therefore marked as a limit of the tool, and
the own check `make survivors` stands in for the proofs. It shows every
output port tracing the same as in the unmutated design, in all twelve
bench runs, and that each mutation acts in at least one of them.
**The final layout misses the utilization target**: the plan's figure
(standard cells of both levels plus the 13 SRAMs over the top core) is
56.0% against 52% +/- 2 points, so `make signoff` ends failed on its own
floorplan check. The layout at placement meets it (52.7%); the clock trees
and hold cells that follow fill the rest, and the outline is fixed. Every
other own check passed in C24. The commit is tagged `release-1.10`.

Release 1.10 differs from release 1.9 in the constraints, the own checks
and the documents. `hresetn` is timed with the AHB-Lite bus's 9.0 ns
outside in both modes, where it had 8.0 ns, and its bound into the clk
side's reset synchronizer is 16.5 ns; the locked limits list it with the
bus. The floorplan check holds the plan's utilization figure, in CI at
placement and in `make signoff` on the final layout, and the level report
counts every cell that the flow inserts for hold. The interface and
integration notes state that test mode cuts the cross-domain clears, and
give eight rules that they had left out (request and candidate latency
counts, start-to-request and hand-over delays, the bulk delay's wrap, and
the `CTRL`, `STATUS` and reset cases). The RTL and the flow scripts are
unchanged, and C24 wrote C16's route databases at both levels byte for
byte, as did the pilot P14 (record "Top setup and electrical misses by
cause", Reset budget, utilization and hold cells).

Release 1.9 (tag `release-1.9`, 591b5ba, run C23) differed from release 1.8
(tag `release-1.8`, 4d994fc, run C21)
in the testbench, the interface note and the review scripts alone. Tracing
the survivors of caf_top's review draws showed that one of them, seed 3's
mutant 13, takes a start that `hresetn` should cancel: its request had
passed the first stage of the core's synchronizer when `hresetn` fell. The
reset sweep met such starts but accepted either outcome. The interface note
(Resets) now gives the outcome in clk edges, and the sweep checks it at
every point away from a clk edge, so the mutant fails the run and seed 3's
draw catches 26 of 30. The earlier reading of this mutant, that it could
only delay a start written just after the release, was wrong.
`make survivors-review-top` traces the other review-draw survivors that
some run reaches (record "Top setup and electrical misses by
cause", Traced survivors of caf_top's draws). RTL, constraints and flow are
unchanged, C23 wrote C16's route databases at both levels byte for byte,
and its GDS equals C16's (`strmcmp`). Run C22, a clean clone of d5d4d91
(release 1.8 with later records), did the same. Release 1.9 timed `hresetn`
with 8.0 ns outside, 1 ns less than the bus.

Release 1.8 had pulsed `rst_n` at every fourth clk edge of one subband
sample period in the core reset run, where a write-buffer count held
through reset now fails. Sign-off's own mutant there, the count without
reset, empties within the shortest reset that the interface allows and
still survives.

Release 1.7 had added three sequences that review draws of the mutant
check (`signoff run --seed`) showed the testbench did not play: a search of
partition 3 alone with unequal powers, zero-power searches led by
partitions other than partition 1, and transfers to `CTRL` other than a
32-bit write while `rst_n` clears the crossing (record "Top setup and
electrical misses by cause", Review draws of the mutant check).

Release 1.6 had given the partition's route stage the same malloc
perturbation as the top's, and its GDS equals C15's. Release 1.5 had added
the perturbation to the top's route stage, and its GDS equals C13's.

Release 1.4 (tag `release-1.4`, 4f29068, run C14) added the ties run's
search of equal non-zero powers and the reach count of `make survivors`, and
made `make antenna-strict` take absolute paths. Run C13, of 5b79355, gave
the same recorded figures and the same GDS at both levels as C12.

Release 1.3 (tag `release-1.3`, 76f291c, run C12) has the same partition
layout. Its top equals C13's and C15's. Its own `make antenna-strict` wrote no
report inside `make signoff`, because the antenna deck took the relative
report path from the layout's folder.
Release 1.3 differed from release 1.2 in the flow and the own checks alone:
a buffer beside each clock gate far from its tree, only the H on the clock
layers, and two setup margins in the top's route stage (record "Top setup
and electrical misses by cause": Only the H on the clock layers; Sample
inputs after the clock-gate buffers).

Release 1.2 (tag `release-1.2`, 5ee125d, run C8) had the top's own clock
nets on TopMetal1. Release 1.1 (tag `release-1.1`, 8cfc154, run C6) missed
one partition budget by 0.025 ns, and the stricter antenna deck found 14
gates over 220 in its GDS. Release 1.0 (tag `release-1.0`, c5d46cb, run C5)
has a hand-over fault in its RTL that `make handover` shows: a start that
waits for a completion can lose the new search's done. Use release 1.10.

The RTL is frozen. The RTL changes since freeze and their reasons are in the
plan (RTL changes after freeze). The run records are in runs/, and the
closure work by cause in the record "Top setup and electrical misses by
cause".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, caf_part | SIGNOFF PASS | PASS, and PASS with `--release` | C24 |
| Sign-off, caf_top | SIGNOFF PASS | **OPEN**: every check passes but the mutant bar; `--release` fails on it | C24 |
| Core clock, caf_part | 7.5 ns | setup +0.329 ns, hold +0.066 ns at sign-off | C24 |
| Core clock, caf_top | 7.5 ns | setup +0.264 ns, hold +0.058 ns at sign-off (Liberty views of the partition) | C24 |
| Electrical limits | kit limits | every pin within its limits at both levels | C24 |
| Flat timing across both levels | setup and hold met | setup +0.085 ns (slow, func), hold +0.030 ns (fast), shift met by 14.18 ns; sign-off's extraction, the kit's Liberty (runs/flat_timing.rst) | C24, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | 0.504 ns slow, 0.217 ns fast (runs/clock_tree.rst) | C24, `make flat-timing` |
| Tap arrival spread | 0.15 ns | 0.010 ns slow, 0.003 ns fast | C24, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 3.844 ns slow, 1.608 ns fast | C24, `make flat-timing` |
| Hold buffers | under 10% of cell area | 2.41% partition (515 cells), 1.37% top (518), counting every cell the flow inserts for hold: `repair_timing`'s, the route stage's delay cells (none in C24) and any other delay cell | C24, `make level-reports` |
| Port budgets of caf_top | the specification's, `hresetn` with the AHB-Lite bus at 9.0 ns | met at sign-off in both modes; `hresetn` recovery +7.12 ns, its bound into clk (16.5 ns) +5.65 ns (flow's extraction, slow) | C24 sign-off; H2 |
| Partition port budgets | every group, every instance | all hold; the closest is `scan_in`'s minimum, +0.056 ns at fast against 0.0 ns (runs/budgets.rst) | C24, `make budgets` |
| Clock routing layers | H on Metal5 and TopMetal1, top tree on Metal1 to Metal5 | 38,016 nets other than the H on Metal1 to Metal5 only; all 18 H nets over 50 um at least 90% on Metal5 and TopMetal1 | C24, `make layers-final` |
| Stricter antenna deck, top GDS | no gate over 220 | no gate over 200 | C24, `make antenna-strict` |
| Static IR drop | 1.5% per level | partition VDD 0.066% (0.80 mV), VSS 0.042% (0.51 mV); top VDD 0.25% (3.0 mV), VSS 0.359% (4.30 mV) | C24 sign-off |
| Power, sustained workload | reported | top 101.7 mW with each partition at 13.14 mW (typical corner, bench run `workload`, no glitch power) | C24 sign-off |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles on every request, checked exactly | bench, all tests |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 logic cells with LANES = 3, 22,979 placed | C24 |
| Cells of caf_top | ceiling 35,000 | 25,238 logic cells, 25,962 with buffers and ties, 38,313 placed without fill | C24 |
| Utilization | 52% (standard cells of both levels plus the 13 SRAMs over the top core, at RTL freeze); the floorplan check holds 50% to 54% | 52.7% at placement; **56.0% on the final layout, a miss**: the clock trees (2.2 points) and hold cells (0.9) come after placement, and the outline is fixed | C24, `make floorplan-final`; placement in F1, `make ci-floorplan` |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | C24, `make scan-flush` |
| Four-state reset | outputs known after reset | 2,750 checks pass | C24, `make ci-reset` |
| Start meeting a completion | done and irq before the next request | passes | C24, `make handover` |
| Mutants | 85% of 30, 70% of 20 more | partition 96.7% and 90%, **top 83.3%** and 80% | C24 |
| Mutant-check survivors of caf_top | no output change | all five trace every output the same in all twelve runs, and each acts in at least one | C24, `make survivors` |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 98.7% | C24 |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the testbench, whose twelve runs pass
  and check the request latency exactly. The ties run checks the tie rule
  at zero power in a search led by each partition and at equal non-zero
  powers, the mask run searches partitions 0 to 3 each alone, and the core
  reset run pulses `rst_n` at every fourth clk edge of one subband sample
  period of a dwell, each pulse followed by checked searches. The reset
  sweep checks whether `hresetn` cancels or lets run each start that it
  meets, by the clk-edge rule of the interface note. The interface note
  gives the outcome wherever requests meet, each with a bench check where
  the bench can see it, and the latency and hand-over figures that a bench
  can check. A reading of the bench for release 1.10 found no exact check of
  the candidate latency (2,281 cycles), the start-to-request delay or the
  hand-over bound (25 clk edges), and no run with `test_mode` high.
  The hand-over of a completion to a waiting start behaves as the interface
  note states (`make handover` passes in C24).
- caf_part: SIGNOFF PASS in C24, from one clean checkout, and with the
  release bars. Figures are in runs/signoff.csv.
- caf_top: every sign-off check but the mutant bar passes in C24, timing
  among them with `hresetn` at the bus's 9.0 ns.
- Own checks in C24: flat timing at both corners and in both modes, skew, tap
  spread, insertion delay, hold-buffer share (every hold cell counted), scan
  flush, four-state reset, the hand-over run, the partition budgets, the
  floorplan checks but utilization on the final layout, the routing layers,
  the stricter antenna deck and the survivor traces. `make bad-inputs` shows
  the utilization and hold-cell checks failing on doctored databases (run
  B2).
- Routing layers: the H alone runs on Metal5 and TopMetal1, and the top's
  own clock nets on Metal1 to Metal5 with its signals (record "Top setup and
  electrical misses by cause", Only the H on the clock layers; first passed
  in C10).
- Antennas at the partition edges: a top diode beside each partition input
  pin; the stricter antenna deck finds no gate over 200 in C23's GDS.
- Hand-off: `make handoff` writes GDS, LEF, netlist, Liberty and SPEF per
  corner and self-contained SDC per mode for both levels. The integration
  notes (doc/integration.rst) give the outline, pins, clock, keep-out, power,
  modes, scan, resets and known limits. `make handoff` ran on C24's
  databases.
- Reports: `make budgets` (partition port budgets in flat timing, each
  instance) and `make excerpts` (runs/flat_timing.rst, runs/clock_tree.rst),
  both from C24.
- Review draws of the mutant check (`signoff run --seed`, seeds 1 to 3 at
  caf_top and 1 and 2 at caf_part, runs Y2, Y4, Y6, Y10, Y20 and Y23): the
  three untested sequences that they first showed are in the testbench
  since release 1.7, and the outcome of a start that `hresetn` meets since
  release 1.9. With release 1.9's testbench the draws catch
  24, 26 and 26 of 30 at caf_top (runs Y23 and Y20), with release 1.8's
  25, 26 and 25. Seed 1's one loss is a memory read in write cycles that
  sign-off set aside in one draw and not in the next. With release 1.8's
  testbench the draws caught 28 and 29 of 30 at caf_part. Every survivor of the draws but the two in caf_part's
  saturating clamp was traced. 24 trace every port the same in all twelve
  runs and act in at least one (`make survivors-review`,
  `make survivors-review-top` and `make survivors-review-ones`, runs Y13,
  Y21 and Y22).

Open, in signoff/pending with its figure:
- Utilization on the final layout (the project's own row
  floorplan-final:utilization): the plan's figure is 56.0% in C24 against
  52% +/- 2 points. The placed design meets it at 52.7%; the clock trees
  add 2.2 points and the hold cells 0.9 after placement, and the outline is
  the locked die area. `make signoff` therefore ends failed on its own
  checks, with this check alone failing.
- caf_top:mutants:all: 25 of 30 mutants caught (83.3%, bar 85%). The
  hand-over fix moved the draw. None of the five survivors changes a port
  value in any sequence that the interface allows, and `make survivors`
  shows the same traces at every output, with each mutation acting in at
  least one run. Sign-off's proofs of the five stop at a fixed 20 s CPU
  limit whatever the patience (runs M1, M2, M5, C15 to C24, Y1), so the row's
  reason starts with "tool:". This keeps caf_top at SIGNOFF OPEN.

Four survivors of caf_top's review draws act in no bench run from either
start, so their equal traces show nothing and they rest on reading the RTL
alone: two act with `test_mode` high,
and two need a merge or a B write buffer state that the schedule never
gives (record "Top setup and electrical misses by cause", Traced survivors
of caf_top's draws). The all-ones start of `make survivors-review-ones` is
sign-off's; where `power_data_load` acts from it was not read.

Margins: the thinnest in C24 are flat hold at fast (+0.030 ns), the
partition's `scan_in` minimum at fast (+0.056 ns against its budget), the
top's hold at sign-off (+0.058 ns) and flat setup (+0.085 ns). The top's
route stage times `s_axis_*` 0.2 ns tighter than the hand-off constraints
(doc/integration.rst, Pins); without that margin C9 and C10 missed flat
setup on `s_axis_tvalid` by 0.096 and 0.107 ns, and C9 missed the top's
sign-off setup by 0.002 ns.

The top's detailed-route stage ended once, in trial L1, with a segmentation
fault in the global router's `endIncremental` after it had written its
database and picture. C10, C12 to C24, P14, and K7 to K9 ran the same stage
cleanly. The cause is not known; a repeat would stop `make signoff` at that
stage.

Up to release 1.4 the top's route stage did not always repeat exactly at a
fixed thread count. From the same global-route database and the same first ECO
edits, its incremental global route gave 277,722, 277,723 or 277,727 guides
(runs E4, C13 and C14), and C13's and C14's layouts differ from there
(flat setup +0.085 and +0.072 ns). The same kind of ECO repeated exactly in
six fresh sessions (K1 to K6), where no detailed route had run before it.
The one difference found between the two cases is the heap that the
detailed router's threads leave behind.
With glibc's malloc perturbation, which fills every new allocation with one
pattern, the stage wrote C13's route database byte for byte in K7, K8 and K9
(7 threads) and in C15 to C24 and P14 (8 threads), and the route stage now runs
with it. This is an inference from fourteen agreeing runs, not a fault found in
the router's code (record "Repeat runs C13 and C14"). The partition's route
stage, at 4 threads, gave the same database in C12 to C15 without the
setting and in K10, C16 to C24 and P14 with it, and now runs with it too. C16 and
C17, two clean clones of one commit run side by side, printed the same lines
but for times and wrote the same GDS at both levels. C18 and C19, run side
by side in a later session, wrote the same route databases and GDS again,
and so did C20 and C21 in another, and C22 and C23 in a third. On a
machine that had not run the flow before, P14 and C24, with `hresetn`'s new
input delay, wrote the same route databases at both levels, and their GDS
are equal (`strmcmp`).

Sign-off reads the standard cells' Liberty of the installed flow's platform
(revision 0.1.3), while the flow and the own checks read the kit's own files
(revision 0.1.4), which are up to 6% slower on some cells. The own checks are
therefore the stricter of the two; the record "Top setup and electrical
misses by cause" (Flat timing against sign-off) gives the figures.

## Tools

The build needs, on PATH: `signoff` (the project's sign-off command, which
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make and GNU time, the
IHP SG13G2 kit in `$PDK_ROOT`, and the kit's flow rules for extraction in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

    bash .ci/run              # the test command: CI's checks, about 20 minutes
    make signoff              # both levels to GDS, signoff at each, own checks
    make signoff SIGNOFF_ARGS=--record   # the same, recording the figures
    make part-gds             # caf_part to GDS
    make part-views PART_ABSTRACT_FROM=6_final   # its hand-off views
    make top-gds PART_ABSTRACT_FROM=6_final      # caf_top to GDS
    make handoff              # hand-off views of both levels, in build/handoff
    make budgets              # partition port budgets in flat timing, each instance
    make excerpts EXCERPT_RUN=C24 EXCERPT_COMMIT=839181d   # runs/flat_timing.rst, runs/clock_tree.rst
    make antenna-strict       # the kit's antenna deck made stricter, on the top's GDS
    make floorplan-final      # floorplan, utilization and scan rules on the final layouts
    make bad-inputs           # doctored databases that the utilization and hold checks must fail
    make survivors            # port traces under caf_top's mutant-check survivors
    make survivors-review     # the same under six survivors of review draws
    make survivors-review-top     # eleven survivors of caf_top's review draws
    make survivors-review-ones    # seven more, from the all-ones start of sign-off's runs
    make handover             # the bench run of a start meeting a completion
    python3 model/make_cases.py   # regenerates tests/cases from the model

`make handoff` writes both levels' views from their final databases into
build/handoff/caf_part and build/handoff/caf_top:

- GDS, Verilog netlist and LEF (signal pins on the outline, supply pins on
  TopMetal1 for caf_part and TopMetal2 for caf_top, the keep-out obstructed)
- Liberty and SPEF for slow, typ and fast, one session a corner
- SDC for func and shift, which source no other file

Other databases can be given with `HANDOFF_PART_FINAL`, `HANDOFF_TOP_FINAL`
and `HANDOFF_DIR`.

The flat timing, the level reports and the budget check read the netlists
and extraction that `make signoff-part signoff-top` leave in build/signoff.

`build/` holds every checkpoint. Make it a link to a cache folder to keep it
out of the checkout.

## Contents

| Folder | What |
|---|---|
| doc/ | plan (the specification), interface, integration notes, design review |
| rtl/ | SystemVerilog of both levels, one module per file |
| model/ | bit-exact reference model, its self-test, the case generator |
| tb/ | the self-checking top-level testbench |
| tests/ | generated test cases, the four-state reset simulation, the scan flush, the hand-over run, the survivor traces |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, the reports and the floorplan check |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | table of runs, records, sign-off figures and layout pictures |
