include = "signoff/caf_part.limits.toml"
design = "designs/caf_part.json"

[files]
synth = "build/caf_part/1_synth.v"
odb = "build/caf_part/6_final.odb"
gds = "build/caf_part/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The top's filter memory is simulated with the top in the bench.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/caf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caf_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched by the flow after global placement"
stage = "layout"

# PORT BUDGETS
# Derived in the plan, section Partition budgets. The minimum input delays are
# negative by the OCV on the unshared tree of two partitions, so that each
# partition repairs hold on its own inputs in every placement.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["sb_*", "cfg_*", "part_id*", "scan_en", "test_mode"]
input_ns = [-0.5, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.5, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [-0.5, 24.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cin_*"]
input_ns = [-0.5, 3.7]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cout_*"]
output_ns = [0.0, 3.7]
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 10

# COVERAGE
[[coverage.exclude]]
module = "part_power"
text = ["if (total_high[16]) begin"]
reason = "over 1,024 segments a cell reaches at most 1.5 x 2^30, so no input reaches the saturating clamp (plan, Magnitude and power cells)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has one clock and no reset bypass, so test mode reaches no logic; the port keeps one scan interface for every level"
