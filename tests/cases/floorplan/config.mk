# A deliberately wrong floorplan: settings as the flow's, with the top routing layer raised to M8.
DESIGN_NAME = sbec
CORE_UTILIZATION = 56
DIE_ASPECT_RATIO = 1.5
DIE_AREA_MAX = 25405
CORE_MARGIN_X = 1.728
CORE_MARGIN_Y = 2.16
MACRO_MASTER = fakeram_256x64
IO_PLACER_H = M4
IO_PLACER_V = M5
MAX_ROUTING_LAYER = M8
SCAN_CHAINS = 16
REGION_MIN_SHARE = 90
