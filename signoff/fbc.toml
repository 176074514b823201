# Antares-FBC sign-off configuration
include = "signoff/fbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fbc/1_synth.v"
odb = "build/fbc/6_final.odb"
gds = "build/fbc/6_final.gds"

# Functional mode first
[[mode]]
name = "func"
sdc = ["flow/constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fbc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"
