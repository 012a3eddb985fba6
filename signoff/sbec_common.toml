[[macro]]
name = "fakeram_256x64"

# PORTS WITHOUT A SPECIFIED BUDGET
# Clocks come from the same kind of driver as the data ports.
[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Resets are asynchronous and bounded by the crossing limit alone; their driver and load are the board's.
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode: the tester drives and strobes every port at half the 10 ns shift period.
[[timing.port]]
name = ["lv_*", "qp_*", "rq_*", "bs_*", "apb_*", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after placement; the RTL ties scan_out low"

# INPUTS THAT THE SPECIFICATION IGNORES
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte offset is ignored (Storksbill-EC interface, Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31 and 30, and writes to unused bits are ignored (Storksbill-EC interface, Registers)"

[[allow]]
what = "unread_input"
names = ["lv_data[91]", "lv_data[92]", "lv_data[93]", "lv_data[94]", "lv_data[95]", "lv_data[96]", "lv_data[97]", "lv_data[98]", "lv_data[99]", "lv_data[100]", "lv_data[101]", "lv_data[102]", "lv_data[103]", "lv_data[104]", "lv_data[105]", "lv_data[106]", "lv_data[107]", "lv_data[108]", "lv_data[109]", "lv_data[110]", "lv_data[111]", "lv_data[112]", "lv_data[113]", "lv_data[114]", "lv_data[115]", "lv_data[116]", "lv_data[117]", "lv_data[118]", "lv_data[119]", "lv_data[120]", "lv_data[121]", "lv_data[122]", "lv_data[123]", "lv_data[124]", "lv_data[125]", "lv_data[126]", "lv_data[127]"]
reason = "bits 127 to 91 of a level beat are reserved and ignored (Storksbill-EC specification, Level beats)"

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
# crossing, each reset at its minimum across a set's handshake, the reset race of DR-20 with rst_n
# of 8 to 12 cycles (the lengths at which revision 0x02 lost a set), and SNAP across each reset.
# Each grade's configuration repeats them on a pclk whose phase drifts against clk. sink_hold
# reaches a pass start with a bin waiting. The case files hold row boundaries with the sink held, a
# re-encode whose rq_ beats leave before its discarded word, first rows of one and two beats with
# order errors that ERR_COUNT must count, order errors on the row flags and on a row of 16,384
# beats, a re-encode with rq_ready held low, and re-encodes of two and three slices queued at the
# requantizer, a set with ROW_TIME 0 and a DRAIN above the fullness that must leave the buffer
# undrained at its switch, a first ROW_TARGET of 16384, whose logarithm has no fraction, a slice that
# stalls among repeated contexts while another holds the sink, and the same stall in all three engines
# at once.
# The RTL ties scan_out low; the define asks the bench to hold it there, which sign-off's gate-level runs
# of the design's bench cannot, since their chains are stitched.
[[extra_bench]]
top = "sbec_tb"
defines = ["SCAN_TIED"]
files = ["tb/sbec_tb_pkg.sv", "tb/sbec_tb.sv"]
plusargs = ["+test=irq_clear", "+test=irq_reset", "+test=irq_reset_race +race_max=12", "+test=snap_reset", "+test=sink_hold", "+test=sink_hold_long", "+test=sink_hold +case=tests/cases/boundary_engines.txt", "+test=sink_hold +case=tests/cases/boundary_short.txt", "+test=sink_hold +case=tests/cases/boundary_one_beat.txt", "+test=sink_hold +case=tests/cases/boundary_settings.txt", "+test=sink_hold +case=tests/cases/history_switch.txt", "+test=sink_hold +case=tests/cases/boundary_reencode.txt", "+test=sink_hold +case=tests/cases/snap_err_one_beat.txt", "+test=sink_hold +case=tests/cases/snap_err_two_beats.txt", "+test=sink_hold +case=tests/cases/order_flags.txt", "+test=sink_hold +case=tests/cases/order_long_row.txt", "+test=sink_hold +case=tests/cases/reencode_rq_hold.txt", "+test=sink_hold +case=tests/cases/reencode_queued.txt", "+test=sink_hold +case=tests/cases/reencode_queued_flowing.txt", "+test=sink_hold +case=tests/cases/reencode_queued_rq_hold.txt", "+test=sink_hold +case=tests/cases/reencode_queued_three.txt", "+test=sink_hold +case=tests/cases/drain_stop.txt", "+test=sink_hold +case=tests/cases/target_power.txt", "+test=sink_hold +case=tests/cases/sink_hold_stall.txt", "+test=sink_hold +case=tests/cases/sink_hold_stall_engines.txt"]
