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
