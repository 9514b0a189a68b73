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

The design is **not signed off**. The RTL is frozen and the die is fixed at
2,577.6 x 1,933.2 um. Both levels are routed to GDS and have had a full
`signoff run`. The partition passes every check but one clock pin's slew. The
top misses setup by 0.56 ns on one enable path, has one supply short from its
grid, and a register-equivalence miss still to be explained. Figures below
are from the runs P7 and R1 of runs/runs.rst, built from commit 161105c with
the route-stage fixes of cabdc90.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, caf_part, slow corner | 7.5 ns | setup +0.128 ns, hold +0.048 ns at sign-off | P7 |
| Core clock, placed, slow corner | 7.5 ns (WNS no worse than -0.375 ns when placed) | caf_part +0.74 ns (P7); caf_top -0.229 ns with the partition's final views (T6) | P7, T6 |
| Core clock, caf_top, slow corner, routed | 7.5 ns | **-0.563 ns** at sign-off, 6 endpoints; hold met | R1 |
| Flat timing across both levels | setup and hold met | **-0.587 ns** setup at slow in func; hold, shift and fast met | R1, `make flat-timing` |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles | bench workload run |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 with LANES = 3 | S2 |
| Utilization of the top core | 52% at RTL freeze | 52% by construction of the die from the placed areas | T5 |
| Tap arrival spread | 0.15 ns | 0.017 ns slow, 0.005 ns fast, extracted | R1, `make flat-timing` |
| Insertion delay, pin to any register | 5.1 ns | 4.073 ns slow, extracted | R1, `make flat-timing` |
| Skew across the clk domain, both levels | 0.7 ns | **0.815 ns** slow, 0.216 ns fast, extracted | R1, `make flat-timing` |
| Hold buffers | under 10% of cell area | 1.97% partition, 2.00% top | P7, R1, `make level-reports` |
| Static IR drop | 1.5% per level | both levels pass the ir check | P7, R1 |
| Scan flush of the final netlists | every chain | 11 of 11 chains pass | R1, `make scan-flush` |
| Mutants | 85% of 30, 70% of 20 more | caf_part passes; caf_top **83.3%** and 75% | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.4% lines, 98.9% branches at caf_top | `signoff run --only coverage` |

## Closed and open

Closed:
- The specification, its review table, the bit-exact model and its cases,
  the RTL of both levels (frozen), and the twelve-run testbench, which passes.
- The four-state reset simulation, coverage at both levels, mutants at
  caf_part, and the scan flush of both final netlists.
- Both levels to GDS: clock trees (the top's scripted H with four mirrored
  branches and its own branch balanced to the partitions), global and
  detailed routing with antenna repair, a timing ECO on extracted parasitics,
  fill, GDS, and the partition's hand-off views (LEF, Liberty per corner in
  sessions of their own, netlist, SPEF, SDC).
- caf_part at sign-off: 23 checks pass, among them slack, electrical,
  routing, drc, lvs, ir, power, gatesim, rtl and equiv.
- caf_top at sign-off: structure, crossings, electrical, clocks, corners,
  parasitics, grid, ir, power, gatesim, equiv and antenna pass.

Open, each in signoff/pending with its figure:
- caf_part clocks: one clock pin has 160.7 ps of slew at typical against
  150 ps.
- caf_top slack: -0.563 ns from `m_axis_tready` into the candidate list's
  clock-gate enable. Flat timing adds the filter accumulator at -0.587 ns.
- caf_top routing and lvs: the top grid's Metal1-to-TopMetal1 via stacks
  leave Metal5 pads on the VSS straps of the separate Metal5 grid.
- caf_top rtl: 180 registers of the candidate list are reported with next
  states that differ from the RTL, while gatesim and equiv pass on the same
  netlist. The cause is not found yet.
- caf_top drc (not measured yet), and the record and levels checks (no level has a passing whole
  run yet).
- Skew across both levels: 0.815 ns at slow against 0.7 ns.
- The H-tree's layers: the global router has one layer range for every clock
  net that drives no register, so the top's own inner clock nets share
  Metal5 and TopMetal1 with the H.
- caf_top mutants: 83.3% against 85%. The five survivors change no port value
  that the interface allows; one would be caught by an exact request latency
  in the specification.
- A `make signoff` from a clean checkout has not been run through in one go;
  its stages were run one by one.

## Tools

The build needs, on PATH: `signoff` (the project's sign-off command, which
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make and GNU time, the
IHP SG13G2 kit in `$PDK_ROOT`, and the kit's flow rules for extraction in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

    bash .ci/run              # the test command: CI's checks, about 15 minutes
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
| runs/ | table of runs, records and layout pictures |
