# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top routed, run R5](runs/caf_top_6_final.png)

The design is **not signed off**. The best figures of each level come from
different commits:

- `caf_part` ended in SIGNOFF PASS in run P9 (flow of d6af673). Its flow has
  changed since: synthesis maps against a binding target, and its route ECO
  repairs to 90% of every electrical limit. One `make signoff` from a clean
  clone of d9331e7 (run C1) gave SIGNOFF FAIL on a single hold endpoint
  (-0.086 ns at an SRAM data pin, after an upsize by that ECO). With the fix (7404a7f), partition run P11 ends in SIGNOFF PASS (setup +0.093 ns, hold +0.086 ns), its figures recorded in runs/signoff.csv; it ran on its own, not within a whole `make signoff`.
- `caf_top` had its last full `signoff run` on R5 (d6af673): setup -0.130 ns
  on 10 endpoints and two capacitance limits, the rest passing. In C1 it
  routed with no violations at -0.038 ns setup before any ECO (the flow's
  extraction, against -0.278 ns for R5), then stopped in the route ECO on
  RSZ-0074. 7404a7f fixes that, but no run has reached the top's GDS since,
  so there is no newer sign-off of the top.

The RTL is frozen; the two RTL changes since freeze and their reasons are in
the plan (RTL changes after freeze). The run records are in runs/; the
misses of the top by cause are in the record "Top setup and electrical
misses by cause".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, caf_part, current flow | 7.5 ns | setup +0.090 ns, **hold -0.086 ns** at sign-off (1 endpoint) in C1 (d9331e7); setup +0.093 ns, hold +0.086 ns in P11 (7404a7f), SIGNOFF PASS | C1, P11 |
| Core clock, caf_top, slow corner, routed | 7.5 ns | **-0.130 ns** at sign-off, 10 endpoints in the filter's partial products; hold +0.053 ns | R5 |
| Core clock, caf_top, current flow | 7.5 ns | -0.038 ns routed before the ECO, flow's extraction; no sign-off | C1 (d9331e7) |
| Flat timing across both levels | setup and hold met | **-0.305 ns** setup at slow in func; hold, shift and fast met | R5, `make flat-timing` |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles on every request, checked exactly | bench, all tests |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 with LANES = 3 | S2, C1 |
| Cells of caf_top | ceiling 35,000 | 25,337 without buffers and ties, 26,065 with them | C1 synthesis |
| Utilization of the top core | 52% at RTL freeze | 52% by construction of the die from the placed areas | T5 |
| Tap arrival spread | 0.15 ns | 0.008 ns slow, 0.003 ns fast, extracted | R5, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 3.941 ns slow, 1.572 ns fast, extracted | R5, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | 0.561 ns slow, 0.262 ns fast, extracted (C1 before routing: 0.350 ns slow) | R5, `make flat-timing` |
| Hold buffers | under 10% of cell area | 2.00% partition, 1.35% top (C1 tree stage: 1.60%) | P9, R5, `make level-reports` |
| Static IR drop | 1.5% per level | both levels pass the ir check | P9, R5, C1 partition |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | R5, `make scan-flush` |
| Mutants | 85% of 30, 70% of 20 more | both levels pass; caf_top 86.7% (26 of 30) | P9, R5, C1 partition |
| Coverage | 90% of lines and branches | both levels pass; 2 points in the power-cell clamp excluded with their reason | P9, R5 |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the twelve-run testbench, which passes
  and checks the request latency exactly.
- caf_part: SIGNOFF PASS in P11 at 7404a7f (and earlier in P9), its figures in runs/signoff.csv.
- Both levels to GDS in R5: clock trees (the top's scripted H with four
  mirrored branches and its own branch balanced to the partitions), global
  and detailed routing with antenna repair, ECOs on extracted parasitics,
  fill, GDS, and the partition's hand-off views (LEF, Liberty per corner in
  sessions of their own, netlist, SPEF, SDC).
- caf_top at sign-off (R5): drc, lvs, routing, rtl, equiv, gatesim, clocks,
  crossings, structure, grid, ir, power, antenna, coverage, mutants, levels
  and record pass; its figures are in runs/signoff.csv.
- Own checks on R5: scan flush, four-state reset, floorplan checks, tap
  spread, insertion delay, skew across both levels and hold-buffer share
  pass (`make signoff-own`).
- Synthesis: ABC now maps against a binding 5.0 ns target without the
  library's wire-load models, which had made its critical path read 100 ns
  (plan, Synthesis). The plan gives the size by level and by unit (plan,
  Size).
- The top's estimates are scaled per corner as the extraction is; from tree
  stage to routing the top lost 0.20 ns in C1 against 0.67 ns in R5.
- The top tree's leaf split no longer puts buffers in series, and the tap
  balance has room for the scaled estimates (skew 0.350 ns in C1).

Open, each in signoff/pending with its figure:
- caf_top slack: -0.130 ns at sign-off (R5). C1 routed at -0.038 ns before
  the ECO but did not reach sign-off.
- caf_top electrical: two capacitance pins in R5. SRAM pin buffers and an
  ECO that repairs to 90% of every limit are committed without a routed run.
- flat_timing: -0.305 ns (R5).
- routing_layers: the top's own clock nets below the H share TopMetal1 with
  it, and one trunk net of the H runs on Metal4; the router gives every
  clock net one layer range (plan, Clocking). `make layers-final` fails.
- antenna_strict: the kit's stricter antenna deck finds 37 gates over 200 on
  R5's GDS, all on partition inputs along their inner edges.
- caf_part passed in P11 on its own; C1, the last whole `make signoff`, failed one hold endpoint before that fix.
- The route ECO rounds (7404a7f) have not run; `make signoff` from a clean
  checkout has not reached SIGNOFF PASS at either level in one go.
- The top tree's clusters still straddle the strip and the spine, and
  legalization moves up to 240 of its buffers more than 20 um.

## Tools

The build needs, on PATH: `signoff` (the project's sign-off command, which
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make and GNU time, the
IHP SG13G2 kit in `$PDK_ROOT`, and the kit's flow rules for extraction in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

    bash .ci/run              # the test command: CI's checks, about 17 minutes
    make signoff              # both levels to GDS, signoff at each, own checks
    make signoff SIGNOFF_ARGS=--record   # the same, recording the figures
    make part-gds             # caf_part to GDS
    make part-views PART_ABSTRACT_FROM=6_final   # its hand-off views
    make top-gds PART_ABSTRACT_FROM=6_final      # caf_top to GDS
    python3 model/make_cases.py   # regenerates tests/cases from the model

`build/` holds every checkpoint. Make it a link to a cache folder to keep it
out of the checkout.

## Contents

| Folder | What |
|---|---|
| doc/ | plan (the specification), interface, design review |
| rtl/ | SystemVerilog of both levels, one module per file |
| model/ | bit-exact reference model, its self-test, the case generator |
| tb/ | the self-checking top-level testbench |
| tests/ | generated test cases, the four-state reset simulation, the scan flush |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, the reports and the floorplan check |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | table of runs, records, sign-off figures and layout pictures |
