# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top routed, run C4](runs/caf_top_6_final.png)

The design is **not signed off**. Its figures come from two runs of
`make signoff THREADS=8 SIGNOFF_ARGS=--record`, each from a fresh clone with
`build/` linked to an empty folder:

- **C3**, a clone of 5418019. Its route ECO crashed twice and was fixed, and
  the run went on at 24055c7 from the top's global route; every stage before
  it has the same inputs at both commits.
- **C4**, a clone of 24055c7, which went on at 0ff4e58 from the top's global
  route after the ECO gained a buffer step for a driver with no larger size.
  Its build ran to the end; the sign-off of each level and the own checks
  then ran side by side by their make targets.

caf_part ends in SIGNOFF PASS in both (setup +0.093 ns, hold +0.086 ns).
In C3, caf_top's sign-off passed setup (+0.163 ns) and hold (+0.079 ns) and
failed one slew net and a pending row that no longer applied. Flat timing
across both levels still misses by 0.175 ns inside a partition, and the skew
across `clk` reads 0.744 ns at slow against 0.7 ns.

The RTL is frozen; the two RTL changes since freeze and their reasons are in
the plan (RTL changes after freeze). A bench run added since freeze finds a
third fault, which is listed below and not yet fixed. The run records are in
runs/, and the top's misses by cause in the record "Top setup and electrical
misses by cause".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, caf_part | 7.5 ns | setup +0.093 ns, hold +0.086 ns at sign-off, SIGNOFF PASS | C3, C4 |
| Core clock, caf_top | 7.5 ns | setup +0.163 ns, hold +0.079 ns at sign-off (Liberty views of the partition); C4: slack passes | C3, C4 |
| Electrical limits, caf_top | kit limits | C3: **19 pins** of one test-mode net at 2.661 ns slew against 2.507 ns; C4: every pin within its limits | C3, C4 |
| Flat timing across both levels | setup and hold met | **-0.175 ns** setup at slow in func inside u_part1; hold +0.079 ns, shift and fast met (runs/flat_timing.rst) | C3, C4, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | **0.744 ns** slow, 0.350 ns fast, extracted (runs/clock_tree.rst) | C3, C4, `make flat-timing` |
| Tap arrival spread | 0.15 ns | 0.022 ns slow, 0.007 ns fast | C3, C4, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 4.417 ns slow, 1.795 ns fast | C3, C4, `make flat-timing` |
| Hold buffers | under 10% of cell area | 2.22% partition, 2.28% top | C3, C4, `make level-reports` |
| Partition port budgets | every group, every instance | functional groups hold; **scan_in, scan_out** (and rst_n in shift) do not | C3, C4, `make budgets` |
| Static IR drop | 1.5% per level | partition 0.105% (1.26 mV, VDD); top 0.353% (4.23 mV) | C3 sign-off |
| Power, sustained workload | reported | top 107.0 mW, partition 13.2 mW (typical corner, bench run `workload`, no glitch power) | C3 sign-off |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles on every request, checked exactly | bench, all tests |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 with LANES = 3 | C3 synthesis |
| Cells of caf_top | ceiling 35,000 | 25,337 without buffers and ties, 26,065 with them | C3 synthesis |
| Utilization of the top core | 52% at RTL freeze | 52% by construction of the die from the placed areas | T5 |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | C3, C4, `make scan-flush` |
| Four-state reset | outputs known after reset | 2,750 checks pass | C3, C4, `make ci-reset` |
| Mutants | 85% of 30, 70% of 20 more | both levels pass; caf_top 86.7% (26 of 30) | C3 |
| Coverage | 90% of lines and branches | both levels pass; 2 points in the power-cell clamp excluded with their reason | C3 |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the testbench, whose twelve runs pass
  and check the request latency exactly. The interface note gives the outcome
  wherever requests meet (settings written during a search, a start during
  either reset, back-pressure on both streams, a clear of done in the
  completion's cycle), each with a bench check.
- caf_part: SIGNOFF PASS in C3 and C4, from clean clones, its figures in
  runs/signoff.csv.
- caf_top: setup, hold and electrical limits at sign-off pass (C4). The route ECO runs in
  rounds on extracted wires, sizing, swapping pins, adding hold buffers and
  repairing every driver to 90% of its limits.
- Own checks: scan flush, four-state reset, floorplan checks, tap spread,
  insertion delay and hold-buffer share pass (C3).
- Hand-off: `make handoff` writes GDS, LEF, netlist, Liberty and SPEF per
  corner and self-contained SDC per mode for both levels. The integration
  notes (doc/integration.rst) give the outline, pins, clock, keep-out, power,
  modes, scan and resets. `make handoff` ran on C4's databases.
- Reports: `make budgets` (partition port budgets in flat timing, each
  instance), `make excerpts` (runs/flat_timing.rst and runs/clock_tree.rst).

Open, each in signoff/pending with its figure:
- caf_top sign-off in C4: every check that had ended when this was written
  passed (slack, electrical, routing, ir, power, gatesim, rtl, mutants and the
  rest); its DRC and LVS were still running, so C4 has no verdict here yet.
- flat_timing: -0.175 ns inside u_part1 in flat timing (C3). The partition's
  own flow reads its final database at -0.195 ns, while sign-off reads
  +0.093 ns; the cause of that gap is not found.
- skew: 0.744 ns at slow across `clk` (C3), from the top tree's long inner
  nets, which the router leaves on Metal4 and below.
- routing_layers: 283 of the top's own clock nets use TopMetal1 and three H
  nets run below Metal5 (C3). `make layers-final` fails.
- part_budgets: the partition's scan port budgets (3.0 ns) are tighter than
  the top delivers from its scan pins (`make budgets` fails on them).
- handover: `make handover` fails on the frozen RTL. A start that waits for a
  completion is taken in the completion's own cycle, before the hand-over,
  so with synchronizer skew the new search's done can be lost. The one-term
  fix passes the run but draws a new mutant set at 83.3%, below the bar,
  whose survivors need tests first.
- antenna_strict: the kit's stricter antenna deck finds 37 gates over 200 on
  R5's GDS, all on partition inputs along their inner edges; not rerun.
- No `make signoff` has run at one commit from start to end since the route
  ECO changed; release 1.0 is not marked.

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
    make excerpts EXCERPT_RUN=C4 EXCERPT_COMMIT=0ff4e58   # runs/flat_timing.rst, runs/clock_tree.rst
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
