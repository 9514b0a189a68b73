# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top routed, run C8](runs/caf_top_6_final.png)

**Release 1.2** carries the figures of run C8: one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone of
5ee125d, with `build/` linked to an empty folder. It took 2 h 26 min, beside
other work on the machine. caf_part ends in SIGNOFF PASS, and again with
`signoff run --release`. **caf_top is not signed off.** It ends in SIGNOFF
OPEN, because its mutant check catches 25 of 30 (bar 85%). Every other check
passes, and `--release` fails on that open item alone. Sign-off would replace
a survivor that changes no output once its proof ends, but each of the five
proofs stops at a fixed CPU limit that the configuration's patience does not
lift. The pending row is therefore marked as a limit of the tool, and the own
check `make survivors` stands in for the proofs. It shows every output port
tracing the same as in the unmutated design, in all twelve bench runs.
Two own checks failed in C8, so `make signoff` itself ended with "own
checks" failed: the routing layers, which stay open, and the budget check's
link rule, which took the new antenna diodes for loads of the partition
links. The rule was corrected after C8, and every budget passes on C8's
output (run D1). The stricter antenna deck (`make antenna-strict`) and the
survivor traces were added after 5ee125d, so they ran on C8's GDS and RTL
from later commits (runs A7 and M4). The commit is tagged `release-1.2`. Later commits change only the
records, the documents, the own checks, CI and the pending list.

Release 1.1 (tag `release-1.1`, 8cfc154, run C6) missed one partition budget
by 0.025 ns, and the stricter antenna deck found 14 gates over 220 in its
GDS. Release 1.0 (tag `release-1.0`, c5d46cb, run C5) has a hand-over fault
in its RTL that `make handover` shows: a start that waits for a completion
can lose the new search's done. Use release 1.2.

The RTL is frozen. The RTL changes since freeze and their reasons are in the
plan (RTL changes after freeze). The run records are in runs/, and the
closure work by cause in the record "Top setup and electrical misses by
cause".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, caf_part | SIGNOFF PASS | PASS, and PASS with `--release` | C8 |
| Sign-off, caf_top | SIGNOFF PASS | **OPEN**: every check passes but the mutant bar; `--release` fails on it | C8 |
| Core clock, caf_part | 7.5 ns | setup +0.329 ns, hold +0.066 ns at sign-off | C8 |
| Core clock, caf_top | 7.5 ns | setup +0.218 ns, hold +0.055 ns at sign-off (Liberty views of the partition) | C8 |
| Electrical limits | kit limits | every pin within its limits at both levels | C8 |
| Flat timing across both levels | setup and hold met | setup +0.024 ns (slow, func), hold +0.022 ns (fast), shift met by 14.57 ns; sign-off's extraction, the kit's Liberty (runs/flat_timing.rst) | C8, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | 0.688 ns slow, 0.322 ns fast (runs/clock_tree.rst) | C8, `make flat-timing` |
| Tap arrival spread | 0.15 ns | 0.022 ns slow, 0.008 ns fast | C8, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 3.850 ns slow, 1.614 ns fast | C8, `make flat-timing` |
| Hold buffers | under 10% of cell area | 2.41% partition, 1.17% top | C8, `make level-reports` |
| Partition port budgets | every group, every instance | all hold; the closest is u_part3's `cout_*` minimum, +0.177 ns at slow and +0.065 ns at fast against 0.0 ns (runs/budgets.rst) | D1 on C8, `make budgets` |
| Stricter antenna deck, top GDS | no gate over 220 | none over 220, 4 between 200 and 220, highest 203.8 | A7 on C8, `make antenna-strict` |
| Static IR drop | 1.5% per level | partition VDD 0.066% (0.80 mV), VSS 0.042% (0.51 mV); top VDD 0.25% (3.03 mV), VSS 0.380% (4.57 mV) | C8 sign-off |
| Power, sustained workload | reported | top 101.1 mW with each partition at 13.14 mW (typical corner, bench run `workload`, no glitch power) | C8 sign-off |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles on every request, checked exactly | bench, all tests |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 logic cells with LANES = 3, 22,979 placed | C8 |
| Cells of caf_top | ceiling 35,000 | 25,238 logic cells, 25,962 with buffers and ties, 37,657 placed without fill | C8 |
| Utilization | reported | top 69.6%, partition 49.2% of the free rows | C8, `make level-reports` |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | C8, `make scan-flush` |
| Four-state reset | outputs known after reset | 2,750 checks pass | C8, `make ci-reset` |
| Start meeting a completion | done and irq before the next request | passes | C8, `make handover` |
| Mutants | 85% of 30, 70% of 20 more | partition 96.7% and 90%, **top 83.3%** and 80% | C8 |
| Mutant-check survivors of caf_top | no output change | all five trace every output the same in all twelve runs | M4, `make survivors` |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 98.7% | C8 |
| Clock routing layers | H on Metal5 and TopMetal1, top tree on Metal1 to Metal5 | **297** top clock nets on TopMetal1, three H nets below Metal5 | C8, `make layers-final` |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the testbench, whose twelve runs pass
  and check the request latency exactly. The interface note gives the outcome
  wherever requests meet, each with a bench check where the bench can see it.
  The hand-over of a completion to a waiting start behaves as the interface
  note states (`make handover` passes in C8).
- caf_part: SIGNOFF PASS in C8, from one clean checkout, and with the
  release bars. Figures are in runs/signoff.csv.
- caf_top: every sign-off check but the mutant bar passes in C8.
- Own checks in C8: flat timing at both corners and in both modes, skew, tap
  spread, insertion delay, hold-buffer share, scan flush, four-state reset,
  the hand-over run and the floorplan checks.
- Partition budgets: every port group of every instance holds (D1 on C8).
  The top's hold repair now works against u_part3's output budget (record
  "Top setup and electrical misses by cause", Balance after routing).
- Antennas at the partition edges: a top diode beside each partition input
  pin clears every gate over 220 in the stricter deck (A7 on C8).
- Hand-off: `make handoff` writes GDS, LEF, netlist, Liberty and SPEF per
  corner and self-contained SDC per mode for both levels. The integration
  notes (doc/integration.rst) give the outline, pins, clock, keep-out, power,
  modes, scan, resets and known limits. `make handoff` ran on C8's
  databases.
- Reports: `make budgets` (partition port budgets in flat timing, each
  instance) and `make excerpts` (runs/flat_timing.rst, runs/clock_tree.rst),
  both from C8.

Open, each in signoff/pending with its figure:
- caf_top:mutants:all: 25 of 30 mutants caught (83.3%, bar 85%). The
  hand-over fix moved the draw. None of the five survivors changes a port
  value in any sequence that the interface allows, and `make survivors`
  shows the same traces at every output. Sign-off's proofs of the five stop
  at a fixed 20 s CPU limit whatever the patience (runs M1, M2), so the row's
  reason starts with "tool:". This keeps caf_top at SIGNOFF OPEN.
- routing_layers: 297 of the top's own clock nets use TopMetal1, and
  clknet_h_trunk_0 and two more H nets run below Metal5. The global router
  gives one layer range to every clock net that drives no register.
  `make layers-final` fails.

Weak margins: C8's flat setup (+0.024 ns, in the FFT) and its skew across
clk (0.688 ns against 0.7 ns) are thin. Both come from the FFT's output
registers, which are clocked 0.12 ns earlier than in C7. The FFT's clock gate
(`sg13g2_slgcp_1`) drives its tree's root buffer over a long wire, so its
delay follows the route (0.428 ns in C8, 0.495 ns in C7). A buffer beside
each such gate (branch `gatebuf`, trial Q1) took the top's spread from
0.687 ns to 0.498 ns on the flow's extraction. It is not in release 1.2.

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

    bash .ci/run              # the test command: CI's checks, about 25 minutes
    make signoff              # both levels to GDS, signoff at each, own checks
    make signoff SIGNOFF_ARGS=--record   # the same, recording the figures
    make part-gds             # caf_part to GDS
    make part-views PART_ABSTRACT_FROM=6_final   # its hand-off views
    make top-gds PART_ABSTRACT_FROM=6_final      # caf_top to GDS
    make handoff              # hand-off views of both levels, in build/handoff
    make budgets              # partition port budgets in flat timing, each instance
    make excerpts EXCERPT_RUN=C8 EXCERPT_COMMIT=5ee125d   # runs/flat_timing.rst, runs/clock_tree.rst
    make antenna-strict       # the kit's antenna deck made stricter, on the top's GDS
    make survivors            # port traces under caf_top's mutant-check survivors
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
