# Feed points of the 2:1 derivative for the drop at the worst alignment: the grid moved 36 um north, so the nearest VDD bumps stand 4 um clear of the SRAM row's top edge; written by scripts/bump_sources.py --shift 0 36. For information only.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 15.000, 48.000], ["M7", 65.001, 48.000], ["M7", 115.002, 48.000], ["M7", 165.003, 48.000], ["M7", 215.004, 48.000], ["M7", 15.000, 98.000], ["M7", 65.001, 98.000], ["M7", 115.002, 98.000], ["M7", 165.003, 98.000], ["M7", 215.004, 98.000]]
sources.VSS = [["M7", 40.001, 23.000], ["M7", 90.002, 23.000], ["M7", 140.003, 23.000], ["M7", 190.004, 23.000], ["M7", 40.001, 73.000], ["M7", 90.002, 73.000], ["M7", 140.003, 73.000], ["M7", 190.004, 73.000]]
