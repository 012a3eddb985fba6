# Feed points of the 2:1 derivative with the grid moved 25 um east and 36 um north, where VDD has the fewest feed points over the core; written by scripts/bump_sources.py --shift 25 36. For information only.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 36.429, 48.000], ["M7", 86.430, 48.000], ["M7", 136.431, 48.000], ["M7", 186.432, 48.000], ["M7", 36.429, 98.000], ["M7", 86.430, 98.000], ["M7", 136.431, 98.000], ["M7", 186.432, 98.000]]
sources.VSS = [["M7", 11.429, 23.000], ["M7", 61.430, 23.000], ["M7", 111.431, 23.000], ["M7", 161.432, 23.000], ["M7", 211.433, 23.000], ["M7", 11.429, 73.000], ["M7", 61.430, 73.000], ["M7", 111.431, 73.000], ["M7", 161.432, 73.000], ["M7", 211.433, 73.000]]
