include = ["signoff/sbec.limits.toml", "signoff/sbec_bumps_$bumps.toml", "signoff/sbec_common.toml"]
name = "sbec_eco2"
design = "build/eco2/design.json"

# Bump alignment as for the release.
[vars]
bumps = "aligned"

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/final/sbec.def"
gds = "build/eco2/final/sbec.gds"

# METAL-ONLY CHANGE
# Release 1.4's routed database is the start: every cell, place, port, pin and clock-tree sink stays, and the
# base layers with them, so the change is on metal and vias alone.
[frozen]
start = "build/sbec/final/sbec.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# The three nets that change stay on M1 to M4, so M5 to M7 and the vias above V3 keep every wire.
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "ECO 2 sets the revision field to 0x04 by moving loads between tie cells, on metal and vias alone"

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
# Settings transfer: the APB side's request and the core's acknowledge and need levels, each through sbec_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.set_req", "u_apb.snap_req", "u_cfg.set_ack", "u_cfg.set_need", "u_cfg.snap_ack"]
reason = "four-phase handshakes of the settings transfer and the status snapshot, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.irq_req", "u_apb.irq_ack"]
reason = "four-phase handshake of the event sets, each level through a two-flop synchronizer"

# Settings words, snapshot counters and event sets are held stable while their handshake is open and captured on its synchronized edge.
[[crossing]]
scheme = "qualified"
from = ["u_apb.committed*", "u_cfg.snap*", "u_cfg.irq_data*"]
reason = "words held by the sending side from request to acknowledge and captured on the synchronized request"

# Resets enter only their own two-flop reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous board resets, each into its domain's reset synchronizer"

# INTERRUPT, SNAPSHOT AND SINK BENCHES
# The design's bench holds twelve runs. These run the same bench: IRQ_STATUS through the event
# crossing, each reset at its minimum across a set's handshake, the reset race of DR-20 with
# rst_n of 8 to 12 cycles (the lengths at which revision 0x02 lost a set), and SNAP across each
# reset. The runs with +pclk_ns=10.020 repeat them on a pclk whose phase drifts against clk and
# whose edges never meet a clk edge. sink_hold reaches a pass start with a bin waiting. The case files
# hold row boundaries with the sink held, a re-encode whose rq_ beats leave before its discarded
# word, first rows of one and two beats with order errors that ERR_COUNT must count, order errors on
# the row flags and on a row of 16,384 beats, and a re-encode with rq_ready held low.
# The RTL ties scan_out low; the define asks the bench to hold it there, which sign-off's gate-level runs
# of the design's bench cannot, since their chains are stitched.
[[extra_bench]]
top = "sbec_tb"
defines = ["SCAN_TIED"]
files = ["build/eco2/src/tb/sbec_tb_pkg.sv", "build/eco2/src/tb/sbec_tb.sv"]
plusargs = ["+test=irq_clear", "+test=irq_reset", "+test=irq_reset_race +race_max=12", "+test=snap_reset", "+test=irq_clear +pclk_ns=10.020", "+test=irq_reset +pclk_ns=10.020", "+test=snap_reset +pclk_ns=10.020", "+test=sink_hold", "+test=sink_hold_long", "+test=sink_hold +case=build/eco2/src/tests/cases/boundary_engines.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/boundary_short.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/boundary_one_beat.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/boundary_settings.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/history_switch.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/boundary_reencode.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/snap_err_one_beat.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/snap_err_two_beats.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/order_flags.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/order_long_row.txt", "+test=sink_hold +case=build/eco2/src/tests/cases/reencode_rq_hold.txt"]
