# DESIGN
DESIGN_NAME = sbec
PLATFORM = asap7

# SPEED GRADE
# The layout is built to the faster of the two grades, in MHz; the SDCs read it from the environment.
SPEED_GRADE = 1000
export SPEED_GRADE

# SYNTHESIS
SYNTH_KEEP_MODULES = sbec_engine sbec_intake sbec_rq sbec_rc sbec_merge sbec_apb sbec_cfg sbec_west
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
# DFFHQx4 and the negative-edge, set-reset and latch cells have no scan twin; scan flops come in after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_VT = LVT RVT
ROUTE_VT = LVT RVT SLVT

# FLOORPLAN
PLACE_SITE = asap7sc7p5t
CORE_UTILIZATION = 56
CORE_ASPECT_RATIO = 1.5
CORE_MARGIN_X = 1.728
CORE_MARGIN_Y = 2.16
# The die is 1.5:1; its extra width goes to the east margin.
DIE_ASPECT_RATIO = 1.5
# The die area goal of both outlines, the 1.5:1 part's die.
DIE_AREA_MAX = 25405
# Core outline fixed at RTL freeze (commit 570678e), from the 56% sizing of that netlist.
CORE_SIZE = 188.838 125.820
MACRO_MASTER = fakeram_256x64
MACRO_CHANNEL = 10
# Engine pairs stand face to face (one channel between the halves), centred in um from the core's west edge.
# The centres pack the three pairs against the east edge, so the free width lies west of engine 0 for the west units.
SRAM_PAIR_PINS = inward
SRAM_PAIR_CENTRES = 74.748 120.378 166.008
# The controller's SRAM faces its logic in the west strip and stands under the VSS bump column at x = 40 um.
SRAM_CONTROLLER_PINS = west
SRAM_CONTROLLER_CENTRE = 38.272
MACRO_HALO = 1.08 0.54
MACRO_MOUTH = 6
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TAPCELL_DISTANCE = 25
IO_PLACER_H = M4
IO_PLACER_V = M5
# North pins as shares of the core width: APB, then clock and resets in the middle, then scan.
NORTH_PIN_SPANS = 0.10 0.46 0.48 0.52 0.54 0.80

# POWER GRID
PDN_STRAP_SHARE = 20
# Chip bumps in block coordinates, as the integration notes fix them.
PDN_BUMP_PITCH = 50
PDN_VDD_BUMP = 15 12
PDN_VSS_BUMP = 40 37
PDN_M5_PITCH = 5.4
# Straps of each net per bump pitch, odd counts.
PDN_M6_SRAM_LINES = 11
PDN_M6_LINES = 5
PDN_M7_LINES = 7
# Strap widths come from the layers' width table. A strap keeps signal wires 0.072 um off, so it takes its
# width and 0.176 um of tracks, and fewer wide straps carry more metal for the same share than more narrow ones.
# Widths at an even multiple of 0.032 um, such as 0.448 um, break rules M6.W.3 and M7.W.3 of the DRC deck.
PDN_M6_SRAM_WIDTH = 0.544
PDN_M6_VDD_WIDTH = 0.416
PDN_M6_VSS_WIDTH = 0.544
# The narrower M7 straps go to VSS: narrowing them raised the worse rail's drop less than narrowing VDD's.
PDN_M7_VDD_WIDTH = 0.544
PDN_M7_VSS_WIDTH = 0.416
PDN_SRAM_M5_WIDTH = 0.408
PDN_SRAM_M5_PITCH = 1.08

# PLACEMENT AND SCAN
# The engine columns hold their engines at about 56%. At 0.80 each engine stays together over its pair
# instead of spreading over its whole column, which shortens the engines' SRAM, store and coder wires.
PLACE_DENSITY = 0.80
# The merge's region is sized from its synthesized cell area at the planned utilization, and each engine's
# column must hold its engine's area at that utilization.
REGION_UTILIZATION = 56
# Share of each engine's cells that the floorplan check requires inside the engine's region, in percent.
REGION_MIN_SHARE = 90
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
ASYNC_INPUTS = rst_n presetn
SCAN_CHAINS = 16
SCAN_PCLK_CHAINS = 1
SCAN_CELL_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_EN_BUFFER = BUFx4_ASAP7_75t_R
SCAN_EN_FANOUT = 24

# SPARE CELLS
# Tiles of at most 21 x 21 um put every point within 15 um of its tile's centre.
SPARE_TILE = 21 21
# BUFx4 in place of BUFx2: it is the design's own repair buffer and drives an ECO's detour to the group.
SPARE_GROUP = INVx1_ASAP7_75t_R:2 BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
SPARE_TIE = TIELOx1_ASAP7_75t_R
# Two rows keep a group within the 4.2 um of rows between the controller's SRAM and engine 0's pair.
SPARE_GROUP_ROWS = 2
SPARE_FLOP = SDFHx1_ASAP7_75t_R
# Flops of each clock that has at least SPARE_FLOP_MIN_REGISTERS registers in the tile.
SPARE_FLOPS = 2
SPARE_FLOP_MIN_REGISTERS = 10
# Half a tile's diagonal and half a group's width, in um.
SPARE_MAX_DISTANCE = 18
SPARE_FLOP_MAX_DISTANCE = 18

# CLOCK TREE AND REPAIR
# Timing repair alone may use SLVT cells; the tree and limit repair keep to LVT and RVT.
SLVT_CELLS = *_ASAP7_75t_SL
PORT_BUFFER = BUFx4_ASAP7_75t_R
CTS_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW = 40
SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_L
# Repair works on every path under this slack at SS, which holds the sign-off setup of earlier releases.
SETUP_MARGIN = 60
# The SRAM inputs' 50 ps of hold comes from their Liberty view at both corners; the margin is kept in hand for extraction.
HOLD_MARGIN = 15
# Paths from the input ports get one more hold pass to this margin (port_hold.tcl). Sign-off's extraction
# read scan_in[0] to its chain's first flop 30.6 ps below the flow's estimate at FF (release 1.6, +6.1 ps
# against +36.7 ps), so the margin covers that and the specification's +10 ps at every port.
PORT_HOLD_MARGIN = 60

# ROUTING
# Corner-to-corner spacing of V1 cuts without an M2 end cap, from the kit's DRC deck (V1.S.3).
V1_CORNER_SPACING = 0.030

# FILL AND GDS
# Fillers come in each threshold flavour, so the filler beside a cell can continue its implant.
FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# SIGN-OFF
SLVT_MAX_PCT = 32
