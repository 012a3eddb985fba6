# LEVEL
# The 2:1 derivative outline of the same RTL, sold at 800 MHz only. Only its differences from the
# released part's settings stand here.
SPEED_GRADE = 800
export SPEED_GRADE

# FLOORPLAN
# The die is 2:1 on whole rows with the released margins, within the released part's die area. The core is
# the one that the floorplan script sizes from the first synthesis of this level at 56%.
CORE_ASPECT_RATIO =
DIE_ASPECT_RATIO = 2
CORE_SIZE = 221.724 108.27
# Pairs spaced to the engine columns, engine 2's against the east edge. The gaps between pairs give each
# column its engine's area at 56%, and engine 2's column the merge's square as well.
SRAM_PAIR_CENTRES = 79.014 136.956 198.894
# The APB pins stay over the west strip, 0.25 of this core's width, so the APB bank and its pclk spare
# flops stay there too. Spread to the released 0.46, its registers followed the pins over engine 0's column.
NORTH_PIN_SPANS = 0.03 0.24 0.48 0.52 0.54 0.80

# POWER GRID
# North of the band VDD takes the wider straps: the drop map of the first layout put VDD's worst point there,
# and read VDD 1.76% and VSS 1.57% this way round against 2.05% and 1.52% the released way.
PDN_M6_VDD_WIDTH = 0.544
PDN_M6_VSS_WIDTH = 0.288

# VIEWS
VIEW_GRADES = 800:sbec_wide
