# Antares-FBC ECO 3 sign-off configuration
include = ["signoff/fbc.limits.toml", "signoff/fbc.common.toml"]
name = "fbc_eco3"
design = "$build/design.json"
patience = 4

# Build folders, for a run of other folders: -D build=FOLDER -D base=FOLDER
[vars]
build = "build/fbc_eco3"
base = "build/fbc_eco2"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# ECO 2's final database
# Only wires and vias on the signal layers may differ.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Power of the workload, as the base's
[[goal]]
figure = "power_mw"
max = 53.0

# A metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage routes six nets: the three that the spare's pins join, the tie
# net that the spare leaves and the two that the rewired pin leaves and
# joins. Detailed routing moved one neighbour's wires too (7 nets in all on
# the development build). The bound is about twice that.
[[goal]]
figure = "nets_rerouted"
max = 15

# Bit 17 of the held configuration word, rx_mute, on a spare register of ECO 2
[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["eco_cfg_hold_17"]
reason = "held with the other bits of the configuration word while the handshake's toggle crosses, and loaded only when the synchronized toggle changes"
