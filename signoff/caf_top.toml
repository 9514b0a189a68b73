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
# The locked entries cover the functional interfaces, hresetn with the AHB-Lite
# ports. Clocks, rst_n, test ports and shift mode are the project's own: rst_n
# and scan ports take 40% of the core period outside, and in shift mode every
# port keeps at least the functional budget of the core interfaces.
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]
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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[32]", "m_axis_tdata[33]", "m_axis_tdata[34]", "m_axis_tdata[35]",
         "m_axis_tdata[36]", "m_axis_tdata[37]", "m_axis_tdata[38]", "m_axis_tdata[39]",
         "m_axis_tdata[40]", "m_axis_tdata[41]", "m_axis_tdata[42]", "m_axis_tdata[43]",
         "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]",
         "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]"]
reason = "bits 62:60 and 47:32 of a candidate beat are zero (interface, Candidate stream)"

[[allow]]
what = "constant_output"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]"]
reason = "bits 3:0 of a request beat are zero (interface, Window request)"

[[allow]]
what = "constant_output"
names = ["hrdata[24]", "hrdata[26]", "hrdata[28]", "hrdata[29]"]
reason = "no register holds these bits, and unused bits read 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "haddr[1:0] is ignored, and a transfer is taken on htrans[1] alone (interface, AHB-Lite subordinate)"

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has bits 31:24 (interface, Registers)"

# CROSSINGS
# The plan, Clocking and the interface, Resets: clk and hclk are asynchronous,
# and every control crossing is a four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from = ["busy", "done_acknowledge", "done_request", "start_acknowledge", "start_request"]
reason = "handshake levels between clk and hclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cross_hclk.u_clear.remote_held1"]
modes = ["func"]
reason = "the core reset is sampled as data by the hclk side's reset synchronizer, so its clear asserts and releases on hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cross_clk.u_clear.remote_held1"]
modes = ["func"]
reason = "the AHB reset is sampled as data by the clk side's reset synchronizer, so its clear asserts and releases on clk"

[[crossing]]
scheme = "qualified"
from = ["result_bulk"]
to = ["u_ahb.result_bulk"]
reason = "the result is held on the clk side and taken on hclk only after done_request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["hold"]
to = ["settings"]
reason = "the search parameters are held on the hclk side and taken on clk only after start_request has passed its synchronizer"
