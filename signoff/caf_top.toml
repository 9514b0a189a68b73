include = "signoff/caf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/caf_top/1_synth.v"
odb = "build/caf_top/6_final.odb"
gds = "build/caf_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "caf_part"
lef = "build/caf_part/views/caf_part.lef"
gds = "build/caf_part/6_final.gds"
lib = { slow = "build/caf_part/views/caf_part_slow.lib", typical = "build/caf_part/views/caf_part_typ.lib", fast = "build/caf_part/views/caf_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/caf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caf_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched by the flow after global placement"
stage = "layout"

# PORT BUDGETS
# The locked entries cover the functional interfaces. Clocks, resets, test
# ports and shift mode are the project's own: resets and scan ports take 40% of
# the core period outside (hresetn 40% of the AHB period), and in shift mode
# every port keeps at least the functional budget of the core interfaces.
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# COVERAGE
[[coverage.exclude]]
module = "part_power"
text = ["if (total_high[16]) begin"]
reason = "over 1,024 segments a cell reaches at most 1.5 x 2^30, so no input reaches the saturating clamp (plan, Magnitude and power cells)"
