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

# ECO targets on the frozen figures
# The resynthesized difference holds 339 cells: 293 in the new registers'
# cones and 46 in the readback patch. The stage adds at most one drive
# buffer for each release net that gains loads (121 nets), and up to 100
# gate copies, repair buffers and antenna diodes.
[[goal]]
figure = "cells_added"
max = 560

# Only fill cells make room, and the figure counts none
[[goal]]
figure = "cells_removed"
max = 0

# Every release cell keeps its place and size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage routes about 600 nets, those of the new cells and the release
# nets that gain or lose pins, and detailed routing also moves the wires of
# some neighbours (311 in the run of d4fbbe1). The bound is twice the nets
# that the stage routes.
[[goal]]
figure = "nets_rerouted"
max = 1200
