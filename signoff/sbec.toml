include = "signoff/sbec.limits.toml"
design = "design.json"

[files]
synth = "build/sbec/synth/synth.v"
def = "build/sbec/final/sbec.def"
gds = "build/sbec/final/sbec.gds"

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sbec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbec_shift.sdc"]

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

# Scan ports in functional mode: scan_en is held low, and the chains' ports keep half a core period.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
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

# CROSSINGS
# Settings transfer: the APB side's request and the core's acknowledge and need levels, each through sbec_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.set_req", "u_apb.snap_req", "u_cfg.set_ack", "u_cfg.set_need", "u_cfg.snap_ack"]
reason = "four-phase handshakes of the settings transfer and the status snapshot, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_flags"]
reason = "sticky event flags, each a level that stays set until a snapshot clears it"

# Settings words and snapshot counters are held stable while their handshake is open and captured on its synchronized edge.
[[crossing]]
scheme = "qualified"
from = ["u_apb.committed*", "u_cfg.snap*"]
reason = "words held by the sending side from request to acknowledge and captured on the synchronized request"

# Resets enter only their own two-flop reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous board resets, each into its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift every flop loads its scan input, so the raw resets reach no flop's captured data"

# POWER
# Feed points on the M7 straps at the assumed 50 um bump pitch, VDD and VSS offset by half a pitch, over the SRAM row.
# The integration notes fix the block's origin against the bump grid; these points follow that alignment.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 15.520, 12.0], ["M7", 59.040, 12.0], ["M7", 113.440, 12.0], ["M7", 157.000, 12.0]]
sources.VSS = [["M7", 36.640, 37.0], ["M7", 90.960, 37.0], ["M7", 134.480, 37.0]]
