include = ["signoff/sbec.limits.toml", "signoff/sbec_bumps_$bumps.toml", "signoff/sbec_common.toml"]
design = "design.json"

# Bump alignment: "aligned" as the integration notes fix it, "worst" for the drop at the worst alignment.
[vars]
bumps = "aligned"

[files]
synth = "build/sbec/synth/synth.v"
def = "build/sbec/final/sbec.def"
gds = "build/sbec/final/sbec.gds"

# MODES
# The 800 MHz grade, the SDC's default.
[[mode]]
name = "func"
sdc = ["constraints/sbec_func.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/sbec_shift.sdc"]
vars = { SPEED_GRADE = "800" }

# Scan ports in functional mode: scan_en is held low, and the chains' ports keep half a core period.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# DRIFTING PCLK AND DIRECTED RUNS
# The crossing runs again on a 10.020 ns pclk, whose phase drifts against the 1.25 ns clk and
# whose edges never meet a clk edge.
# The directed runs keep the whole ratio of pclk to clk, because each places an event in a
# chosen cycle: a transfer offered at the edge where each reset applies, a pending set whose
# last slice switches one cycle after another slice, and a capture in the judge cycle of a
# slice's last row.
[[extra_bench]]
top = "sbec_tb"
defines = ["SCAN_TIED"]
files = ["tb/sbec_tb_pkg.sv", "tb/sbec_tb.sv"]
plusargs = ["+test=irq_clear +pclk_ns=10.020", "+test=irq_reset +pclk_ns=10.020", "+test=snap_reset +pclk_ns=10.020", "+test=reset_edge", "+test=switch_late", "+test=switch_capture"]
