# Antares-FBC sign-off configuration
include = ["signoff/fbc.limits.toml", "signoff/fbc.common.toml"]
design = "design.json"
patience = 4

# Build folder, for a run of another folder: -D build=FOLDER
[vars]
build = "build/fbc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.3 recovers clock power, from 61.16 mW at release 1.2
[[goal]]
figure = "power_mw"
max = 53.0
