include = ["signoff/sbec.limits.toml", "signoff/sbec_bumps_$bumps.toml", "signoff/sbec_common.toml"]
design = "design.json"

# Bump alignment: "aligned" as the integration notes fix it, "worst" for the drop at the worst alignment.
[vars]
bumps = "aligned"

[files]
synth = "build/sbec/synth/synth.v"
def = "build/sbec/final/sbec.def"
gds = "build/sbec/final/sbec.gds"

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
# the row flags and on a row of 16,384 beats, a re-encode with rq_ready held low, and re-encodes of
# two and three slices queued at the requantizer.
# The RTL ties scan_out low; the define asks the bench to hold it there, which sign-off's gate-level runs
# of the design's bench cannot, since their chains are stitched.
[[extra_bench]]
top = "sbec_tb"
defines = ["SCAN_TIED"]
files = ["tb/sbec_tb_pkg.sv", "tb/sbec_tb.sv"]
plusargs = ["+test=irq_clear", "+test=irq_reset", "+test=irq_reset_race +race_max=12", "+test=snap_reset", "+test=irq_clear +pclk_ns=10.020", "+test=irq_reset +pclk_ns=10.020", "+test=snap_reset +pclk_ns=10.020", "+test=sink_hold", "+test=sink_hold_long", "+test=sink_hold +case=tests/cases/boundary_engines.txt", "+test=sink_hold +case=tests/cases/boundary_short.txt", "+test=sink_hold +case=tests/cases/boundary_one_beat.txt", "+test=sink_hold +case=tests/cases/boundary_settings.txt", "+test=sink_hold +case=tests/cases/history_switch.txt", "+test=sink_hold +case=tests/cases/boundary_reencode.txt", "+test=sink_hold +case=tests/cases/snap_err_one_beat.txt", "+test=sink_hold +case=tests/cases/snap_err_two_beats.txt", "+test=sink_hold +case=tests/cases/order_flags.txt", "+test=sink_hold +case=tests/cases/order_long_row.txt", "+test=sink_hold +case=tests/cases/reencode_rq_hold.txt", "+test=sink_hold +case=tests/cases/reencode_queued.txt", "+test=sink_hold +case=tests/cases/reencode_queued_flowing.txt", "+test=sink_hold +case=tests/cases/reencode_queued_rq_hold.txt", "+test=sink_hold +case=tests/cases/reencode_queued_three.txt"]
