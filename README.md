# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top routed](runs/caf_top_6_final.png)

The design is **not signed off**. `caf_part` is: its full `signoff run`
ends in SIGNOFF PASS (run P9, rerun on d6af673). `caf_top` is routed to GDS
and has had a full `signoff run` (R5, commit d6af673 with partition P9).
Every check of that run passes on its own items but two: setup slack
(-0.130 ns on 10 endpoints) and two capacitance limits, both in
signoff/pending. Its verdict was SIGNOFF FAIL only because six pending rows
(routing, rtl, lvs, drc, levels, record) had nothing left to cover; they
are removed, and a whole run with the current list has not been made. The
RTL is frozen; the two RTL changes since freeze and their reasons are in the
plan (RTL changes after freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, caf_part, slow corner | 7.5 ns | setup +0.299 ns, hold +0.043 ns at sign-off; SIGNOFF PASS | P9 |
| Core clock, caf_top, slow corner, routed | 7.5 ns | **-0.130 ns** at sign-off, 10 endpoints in the filter's partial products; hold +0.053 ns | R5 |
| Flat timing across both levels | setup and hold met | **-0.305 ns** setup at slow in func; hold, shift and fast met | R5, `make flat-timing` |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles on every request, checked exactly | bench, all tests |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 with LANES = 3 | S2, P9 |
| Utilization of the top core | 52% at RTL freeze | 52% by construction of the die from the placed areas | T5 |
| Tap arrival spread | 0.15 ns | 0.008 ns slow, 0.003 ns fast, extracted | R5, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 3.941 ns slow, 1.572 ns fast, extracted | R5, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | 0.561 ns slow, 0.262 ns fast, extracted | R5, `make flat-timing` |
| Hold buffers | under 10% of cell area | 2.00% partition, 1.35% top | P9, R5, `make level-reports` |
| Static IR drop | 1.5% per level | both levels pass the ir check | P9, R5 |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | R5, `make scan-flush` |
| Mutants | 85% of 30, 70% of 20 more | both levels pass; caf_top 86.7% (26 of 30) | P9, R5 |
| Coverage | 90% of lines and branches | both levels pass; 2 points in the power-cell clamp excluded with their reason | P9, R5 |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the twelve-run testbench, which passes
  and checks the request latency exactly.
- caf_part: SIGNOFF PASS, 28 checks, its figures in runs/signoff.csv.
- Both levels to GDS: clock trees (the top's scripted H with four mirrored
  branches and its own branch balanced to the partitions), global and
  detailed routing with antenna repair, a timing ECO and an electrical ECO
  on extracted parasitics, fill, GDS, and the partition's hand-off views
  (LEF, Liberty per corner in sessions of their own, netlist, SPEF, SDC).
- caf_top at sign-off (R5): drc, lvs, routing, rtl, equiv, gatesim, clocks,
  crossings, structure, grid, ir, power, antenna, coverage, mutants, levels
  and record pass; its figures are in runs/signoff.csv.
- Own checks on R5: scan flush, four-state reset, floorplan and layer rules,
  tap spread, insertion delay, skew across both levels and hold-buffer share
  pass (`make signoff-own`).
- The four-state reset simulation, coverage at both levels, mutants at both
  levels, and the scan flush of both final netlists.

Open, each in signoff/pending with its figure:
- caf_top slack: -0.130 ns at slow in func on 10 endpoints, all in the
  filter's 4 x 16 partial products; hold met. Flat timing reads -0.305 ns on
  the same paths with the flow's extraction.
- caf_top electrical: the filter SRAM's A_DOUT[12] drives 68.6 fF (limit 64)
  and one buffer on the scan enable's tree 302.2 fF (limit 300). The route
  step's electrical ECO has no margin against sign-off's extraction and
  cannot upsize a macro.
- The top tree's leaf split comes back to two nets in every round and puts
  five buffers in a row in front of each (10 of its 378 buffers in R5).
- The H-tree's layers: the global router has one layer range for every clock
  net that drives no register, so the top's own inner clock nets share
  Metal5 and TopMetal1 with the H.
- The kit's stricter antenna deck (the copy that counts only diodes and
  drivers on the same metal) has not been run on the top's GDS.
- `make signoff` from a clean checkout has not been run through in one go;
  its stages were run one by one: both levels from d6af673 (the partition's
  stages from f8ed2f2, whose partition flow is the same), and the top's GDS
  streamed again with the stream script of 0e7a51c.

## Tools

The build needs, on PATH: `signoff` (the project's sign-off command, which
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make and GNU time, the
IHP SG13G2 kit in `$PDK_ROOT`, and the kit's flow rules for extraction in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

    bash .ci/run              # the test command: CI's checks, about 17 minutes
    make signoff              # both levels to GDS, signoff at each, own checks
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
