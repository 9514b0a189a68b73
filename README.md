# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top routed, run C6](runs/caf_top_6_final.png)

**Release 1.1** carries the figures of run C6: one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone of
8cfc154, with `build/` linked to an empty folder. It took 2 h 52 min, beside
other work on the machine. caf_part ends in SIGNOFF PASS, and again with
`signoff run --release`. **caf_top is not signed off.** It ends in SIGNOFF
OPEN, because its mutant check catches 25 of 30 (bar 85%) since the
hand-over fix in the RTL; every other check passes, and `--release` fails on
that open item alone. The project's own checks pass except the partition
budgets (one link, by 0.025 ns) and the routing layers, so `make signoff`
itself ends with "own checks" failed. The commit is tagged `release-1.1`;
later commits change only the records, the documents and the pending list.

Release 1.0 (tag `release-1.0`, c5d46cb, run C5) signed off both levels, but
its RTL has the hand-over fault that `make handover` shows: a start that
waits for a completion can lose the new search's done. Use release 1.1.

The RTL is frozen; the RTL changes since freeze and their reasons are in the
plan (RTL changes after freeze). The run records are in runs/, and the
closure work by cause in the record "Top setup and electrical misses by
cause".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, caf_part | SIGNOFF PASS | PASS, and PASS with `--release` | C6 |
| Sign-off, caf_top | SIGNOFF PASS | **OPEN**: every check passes but the mutant bar; `--release` fails on it | C6 |
| Core clock, caf_part | 7.5 ns | setup +0.329 ns, hold +0.066 ns at sign-off | C6 |
| Core clock, caf_top | 7.5 ns | setup +0.259 ns, hold +0.053 ns at sign-off (Liberty views of the partition) | C6 |
| Electrical limits | kit limits | every pin within its limits at both levels | C6 |
| Flat timing across both levels | setup and hold met | setup +0.101 ns (slow, func), hold +0.022 ns (fast), shift met by 14.87 ns; sign-off's extraction, the kit's Liberty (runs/flat_timing.rst) | C6, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | 0.567 ns slow, 0.288 ns fast (runs/clock_tree.rst) | C6, `make flat-timing` |
| Tap arrival spread | 0.15 ns | 0.023 ns slow, 0.008 ns fast | C6, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 3.844 ns slow, 1.614 ns fast | C6, `make flat-timing` |
| Hold buffers | under 10% of cell area | 2.41% partition, 1.02% top | C6, `make level-reports` |
| Partition port budgets | every group, every instance | all hold but **u_part3's `cout_*` minimum, -0.025 ns** at slow and -0.014 ns at fast against 0.0 ns (runs/budgets.rst) | C6, `make budgets` |
| Static IR drop | 1.5% per level | partition VDD 0.066% (0.80 mV), VSS 0.042% (0.51 mV); top VDD 0.250% (3.00 mV), VSS 0.376% (4.51 mV) | C6 sign-off |
| Power, sustained workload | reported | top 101.1 mW with each partition at 13.14 mW (typical corner, bench run `workload`, no glitch power) | C6 sign-off |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles on every request, checked exactly | bench, all tests |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 logic cells with LANES = 3, 22,979 placed | C6 |
| Cells of caf_top | ceiling 35,000 | 25,238 logic cells, 25,962 with buffers and ties, 37,168 placed without fill | C6 |
| Utilization | reported | top 69.3%, partition 49.2% of the free rows | C6, `make level-reports` |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | C6, `make scan-flush` |
| Four-state reset | outputs known after reset | 2,750 checks pass | C6, `make ci-reset` |
| Start meeting a completion | done and irq before the next request | passes | C6, `make handover` |
| Mutants | 85% of 30, 70% of 20 more | partition 96.7% and 90%, **top 83.3%** and 80% | C6 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 98.7% | C6 |
| Clock routing layers | H on Metal5 and TopMetal1, top tree on Metal1 to Metal5 | **301** top clock nets on TopMetal1, two H nets below Metal5 | C6, `make layers-final` |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the testbench, whose twelve runs pass
  and check the request latency exactly. The interface note gives the outcome
  wherever requests meet, each with a bench check where the bench can see it.
  The hand-over of a completion to a waiting start now behaves as the
  interface note states (`make handover` passes in C6).
- caf_part: SIGNOFF PASS in C6, from one clean checkout, and with the
  release bars. Figures are in runs/signoff.csv.
- caf_top: every sign-off check but the mutant bar passes in C6.
- Own checks in C6: flat timing at both corners and in both modes, skew, tap
  spread, insertion delay, hold-buffer share, scan flush, four-state reset,
  the hand-over run and the floorplan checks.
- Hand-off: `make handoff` writes GDS, LEF, netlist, Liberty and SPEF per
  corner and self-contained SDC per mode for both levels. The integration
  notes (doc/integration.rst) give the outline, pins, clock, keep-out, power,
  modes, scan, resets and known limits. `make handoff` ran on C6's
  databases.
- Reports: `make budgets` (partition port budgets in flat timing, each
  instance) and `make excerpts` (runs/flat_timing.rst, runs/clock_tree.rst),
  both from C6.

Open, each in signoff/pending with its figure:
- caf_top:mutants:all: 25 of 30 mutants caught (83.3%, bar 85%). The
  hand-over fix moved the draw, and none of the five survivors changes a
  port value in any sequence that the interface allows (record "Top setup
  and electrical misses by cause", Hand-over fix and the mutant bar). This
  keeps caf_top at SIGNOFF OPEN.
- part_budgets: u_part3's `cout_*` may change 0.025 ns before the partition's
  mean clock arrival at slow (budget 0.0 ns). The partitions' mean now meets
  the top's registers, but the top register that captures the link is
  clocked late in the top's spread, and the top's hold repair works from the
  partition's real clock-to-output. Flat hold on the link is met by
  0.319 ns at slow. `make budgets` fails. Hold repair at the top against the
  budget (branch `budget`, trial T9) met every budget. On sign-off's
  extraction u_part3's margin was 0.021 ns at slow and 0.001 ns at fast,
  and sign-off on T9 gave SIGNOFF OPEN on the mutant bar alone. T9 is not
  in release 1.1.
- routing_layers: 301 of the top's own clock nets use TopMetal1, and
  clknet_h_trunk_0 and one more H net run below Metal5. The global router
  gives one layer range to every clock net that drives no register.
  `make layers-final` fails.
- antenna_strict: the kit's stricter antenna deck finds 14 gates over a
  ratio of 220 on C6's GDS (the highest 1035.4), inside the partitions, on
  hold delay cells of port nets near the edges facing the spine and channel,
  which the router joins to their port diode only on Metal4 or above. A
  trial with the diodes beside their gates (N1) left 14, the highest 694.6.
  Not fixed.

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

    bash .ci/run              # the test command: CI's checks, about 14 minutes
    make signoff              # both levels to GDS, signoff at each, own checks
    make signoff SIGNOFF_ARGS=--record   # the same, recording the figures
    make part-gds             # caf_part to GDS
    make part-views PART_ABSTRACT_FROM=6_final   # its hand-off views
    make top-gds PART_ABSTRACT_FROM=6_final      # caf_top to GDS
    make handoff              # hand-off views of both levels, in build/handoff
    make budgets              # partition port budgets in flat timing, each instance
    make excerpts EXCERPT_RUN=C6 EXCERPT_COMMIT=8cfc154   # runs/flat_timing.rst, runs/clock_tree.rst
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
| tests/ | generated test cases, the four-state reset simulation, the scan flush |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, the reports and the floorplan check |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | table of runs, records, sign-off figures and layout pictures |
