include = ["signoff/sbec.limits.toml", "signoff/sbec_bumps_$bumps.toml", "signoff/sbec_common.toml"]
name = "sbec_eco1"
design = "build/eco1/design.json"

# Bump alignment as for the release.
[vars]
bumps = "aligned"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final/sbec.def"
gds = "build/eco1/final/sbec.gds"

# METAL-ONLY CHANGE
# Release 1.2's routed database is the start: every cell, place, port, pin and clock-tree sink stays, and only
# metal and via shapes change.
[frozen]
start = "build/sbec/final/sbec.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "ECO 1 reconnects spare cells and cells that the change frees, on metal and vias alone"

# No cell is added, removed or moved; the change lives on cells that were already placed.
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
