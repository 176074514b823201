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
# The stage removes only the fill cells under the new cells. The placement
# item does not count fill cells, and an except entry that matches no change
# fails, so there is none.
