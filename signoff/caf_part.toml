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
