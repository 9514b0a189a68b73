# Emmental-CAF

Emmental-CAF is the cross-ambiguity pre-search correlator of a satellite
interference-location processor, in IHP SG13G2 at 133.33 MHz. It splits two
channels of the same transponder into 16 subbands with a polyphase filter bank
and an FFT, correlates one channel against delayed copies of the other on a
sparse lag grid in four hardened partitions, keeps the eight strongest delay
and subband cells, and asks the capture controller for a narrower window after
every dwell. The top level `caf_top` holds four instances of `caf_part`, 13
SRAMs in all, and the AHB-Lite control registers.

![caf_top placed](runs/caf_top_4_place.png)

The design is **not signed off**. Both levels are placed on the designed
floorplan, and the partition has its clock tree; routing, the H-tree and GDS
come next. The figures below are from commit eea1f3a, with the runs named in
runs/runs.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, caf_part, slow corner | 7.5 ns | +0.087 ns WNS after its clock tree and repair | C1 |
| Core clock, caf_top, slow corner, placed | 7.5 ns (issue bar: WNS no worse than -0.375 ns) | **-3.380 ns** WNS, -113.9 ns TNS, in the filter multipliers | T2 |
| Request latency after a dwell | 2,600 cycles | 2,288 cycles | bench workload run, `signoff run --only bench` |
| Pair interval | 5 cycles | 5.0 cycles | bench workload run |
| Cells per partition | about 17,000 | 16,995 with LANES = 3 | S2 |
| Top's own cells | about 17,500 | 24,220 | S3 |
| Utilization of the top core | 52% at RTL freeze | not fixed yet: the outline is an estimate | |
| Tap arrival spread | 0.15 ns | not built yet | |
| Insertion delay | 5.1 ns | partition alone 1.21 to 1.59 ns at slow; H-tree not built | C1 |
| Skew across the clk domain | 0.7 ns | partition alone 0.39 ns register spread at slow | C1 |
| Hold buffers | under 10% of cell area | partition 2.1% | C1 |
| Static IR drop | 1.5% per level | not measured yet | |
| Flat timing across both levels | setup and hold met | not built yet | |
| Mutants | 85% of 30, 70% of 20 more | caf_part 93.3% and 90%; caf_top **83.3%** and 80% | `signoff run --only mutants` |

## Closed and open

Closed: the specification and its review table, the bit-exact reference
model with its cases, the RTL of both levels with LANES set from the first
cell count, the testbench (twelve runs, all passing on the RTL), the
four-state reset simulation, the partition flow through its clock tree, the
top flow through placement with its grid, the floorplan and scan check, and
the early constraint runs of both levels.

Open, each in signoff/pending where sign-off judges it:
- caf_top setup: the filter's 7 x 16 partial products miss by 3.4 ns after
  placement; setup repair alone reached -2.96 ns (runs/top_placement.rst).
- caf_top mutants: 83.3% against the 85% bar; the five survivors change no
  port value that the interface allows, and better tests are still owed.
- caf_part routing: the first global route overflowed in the north-east
  corner under the link pins (runs/part_clock_and_route.rst).
- The H-tree, routing, GDS and every layout, timing and deck check that needs
  them, flat timing, the clock-tree reports, the scan flush simulation,
  coverage (from RTL freeze) and the RTL freeze itself.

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
