# Antares-FBC ECO 1 sign-off configuration
include = ["signoff/fbc.limits.toml", "signoff/fbc.common.toml"]
name = "fbc_eco1"
design = "$build/design.json"
patience = 4

# Build folders, for a run of other folders: -D build=FOLDER -D release=FOLDER
[vars]
build = "build/fbc_eco1"
release = "build/fbc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.1's routed database
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "the fill cells under the new cells are removed to make room, and no other release cell moves or goes"
