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

# ECO 1'S OWN RUN
# The testbench takes at most twelve runs, which the release's cases fill, so the interrupt run of the
# test patch (the failing case of release 1.2 and the event sequences) is a bench of its own.
[[extra_bench]]
top = "sbec_tb"
files = ["build/eco1/src/tb/sbec_tb_pkg.sv", "build/eco1/src/tb/sbec_tb.sv"]
plusargs = ["+test=irq_clear"]

# METAL-ONLY CHANGE
# Release 1.2's routed database is the start: every cell, place, port, pin and clock-tree sink stays, and the
# base layers with them, so the change is on metal and vias alone (M1 to M7, V1 to V6). The change reroutes nets
# on every metal layer, so no layer is listed as unchanged.
[frozen]
start = "build/sbec/final/sbec.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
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

# CROSSINGS
# The ECO's map report names the cell that each new register took; the entries name those cells.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.set_req", "u_apb.snap_req", "u_cfg.set_ack", "u_cfg.set_need", "u_cfg.snap_ack"]
reason = "four-phase handshakes of the settings transfer and the status snapshot, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spare_1_4_sdfh_1", "u_apb.u_sync_flags.stage1[1]"]
reason = "ECO 1's event handshake: u_cfg.irq_req on the spare flop spare_1_4_sdfh_1 and u_apb.irq_ack on the freed flop u_apb.u_sync_flags.stage1[1], each level through a two-flop synchronizer on spare flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_flags"]
reason = "the event flags still reach the three synchronizers of revision 0x01 that ECO 1 left unread"

# Settings words, snapshot counters and ECO 1's event word are held stable while their handshake is open and captured on its synchronized edge.
[[crossing]]
scheme = "qualified"
from = ["u_apb.committed*", "u_cfg.snap*", "spare_0_5_sdfh_0", "spare_0_5_sdfh_1", "spare_1_5_sdfh_0", "spare_1_5_sdfh_1"]
reason = "words held by the sending side from request to acknowledge and captured on the synchronized request; u_cfg.irq_data stands on the spare flops named"

# Resets enter only their own two-flop reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous board resets, each into its domain's reset synchronizer"
