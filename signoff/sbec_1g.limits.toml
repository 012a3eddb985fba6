# Storksbill-EC: the specification's limits for the 1 GHz speed grade of the flat level sbec.
# Same layout, outline, SRAMs and bumps as the 800 MHz grade; the core clock is 1.0 ns.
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

# An SRAM's 3 mW at full load is taken at 800 MHz; its energy per access is fixed, so at 1 GHz it draws 3.75 mW.
[power]
macro_mw.fakeram_256x64 = 3.75

[timing]
# Crossings between clk and pclk, and the asynchronous resets, within one core period.
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
# The neighbours' delays are the specification's, in time, at both grades: the faster bin is the same
# silicon at the same corner, so the adjacent block and the wire across the core take no less time.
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

# APB, north edge, on pclk, which stays at 100 MHz.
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

# Outline fixed at RTL freeze: the 56% core of 188.838 x 125.820 um inside a 1.5:1 die.
[[goal]]
figure = "die_area_um2"
max = 25405
