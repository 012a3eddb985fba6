# Feed points of the 2:1 derivative with the grid moved 25 um east, which takes the VSS bump column off the controller's SRAM; written by scripts/bump_sources.py --shift 25 0. For information only.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 36.429, 12.000], ["M7", 86.430, 12.000], ["M7", 136.431, 12.000], ["M7", 186.432, 12.000], ["M7", 36.429, 62.000], ["M7", 86.430, 62.000], ["M7", 136.431, 62.000], ["M7", 186.432, 62.000]]
sources.VSS = [["M7", 11.429, 37.000], ["M7", 61.430, 37.000], ["M7", 111.431, 37.000], ["M7", 161.432, 37.000], ["M7", 211.433, 37.000], ["M7", 11.429, 87.000], ["M7", 61.430, 87.000], ["M7", 111.431, 87.000], ["M7", 161.432, 87.000], ["M7", 211.433, 87.000]]
