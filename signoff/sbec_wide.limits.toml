# Storksbill-EC: the specification's limits for sbec_wide, the 2:1 derivative outline of the flat level sbec.
# Same RTL, clocks, modes, port budgets, SRAMs and layers as sbec; sold at 800 MHz only.
# Modes are func and shift. Clocks are clk (core) and pclk (APB).

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling, twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[timing]
# Crossings between clk and pclk, and the asynchronous resets, within one core period.
max_delay_ns = 1.25

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS, FUNCTIONAL MODE
# Reconstruction side, west edge, adjacent block.
[[timing.port]]
name = "lv_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "qp_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Bitstream, east edge, stream DMA across the core.
[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB, north edge, on pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# GOALS
# Coder rate on the throughput run: per mille of the fewest cycles that the bin order allows.
[[goal]]
figure = "bench_bin_rate_pm"
min = 900

# The derivative's 2:1 die takes no more area than the 1.5:1 part's. Its core holds the derivative's own
# netlist at 56% on whole sites and rows; the largest 2:1 die under this goal is 225.18 x 112.59 um, 25,353 um2.
[[goal]]
figure = "die_area_um2"
max = 25405
