# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_part placed](runs/caf_part_4_place.png)

The design is **not signed off**. Both levels are synthesized, and the
partition is placed; the clock trees, routing and GDS come next. The figures
below are from commit 38214e6 unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 7.5 ns | caf_part +0.39 ns WNS, 0 TNS (ideal clocks) | P3 in runs/runs.rst |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles | bench workload run, `signoff run --only bench` |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 with LANES = 3 | S2 |
| Top's own cells | about 17,500 | 24,220 (at LANES = 4) | S3, commit eb95d7d |
| Utilization of the top core | 52% at RTL freeze | not fixed yet: outline is an estimate | |
| Tap arrival spread | 0.15 ns | not built yet | |
| Insertion delay | 5.1 ns | not built yet | |
| Skew across the clk domain | 0.7 ns | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| Static IR drop | 1.5% per level | not measured yet | |
| Flat timing across both levels | setup and hold met | not built yet | |

## Closed and open

Closed: the specification and its review table, the bit-exact reference
model with its cases, the RTL of both levels, the testbench (twelve runs, all
passing on the RTL), mutants at both levels (passing, with survivors listed by
the sign-off tool), the partition flow through placement with its checks, the
top's synthesis, and the early constraint runs of both levels.

Open: the top's power grid and placement, the clock trees and the H-tree,
routing, GDS and every layout, timing and deck check that needs them, flat
timing, the clock-tree reports, the scan flush simulation, coverage (from RTL
freeze) and the RTL freeze itself. Each open sign-off item stands in
signoff/pending.

## Tools

The build needs, on PATH: `signoff` (the project's sign-off command, which
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 with NumPy, GNU make and GNU time, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

    bash .ci/run              # the test command: CI's checks, about 20 minutes
    make part-place           # caf_part through detailed placement
    make part-abstract        # its LEF and one Liberty view per corner
    make top-synth            # caf_top's own logic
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
| tests/ | generated test cases, the four-state reset simulation |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | table of runs, records and layout pictures |
