include = "signoff/coconut_dcu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/m9/synth.v"
odb = "build/flow/m9/final.odb"
gds = "build/flow/m9/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/coconut_dcu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/coconut_dcu_scan_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after global placement"
