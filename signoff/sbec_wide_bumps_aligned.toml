# Feed points of the 2:1 derivative on the M7 straps nearest the bumps, at the alignment that the integration notes fix. Bumps off the core's straps feed nothing. Written by scripts/bump_sources.py.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 15.000, 12.000], ["M7", 65.001, 12.000], ["M7", 115.002, 12.000], ["M7", 165.003, 12.000], ["M7", 215.004, 12.000], ["M7", 15.000, 62.000], ["M7", 65.001, 62.000], ["M7", 115.002, 62.000], ["M7", 165.003, 62.000], ["M7", 215.004, 62.000]]
sources.VSS = [["M7", 40.001, 37.000], ["M7", 90.002, 37.000], ["M7", 140.003, 37.000], ["M7", 190.004, 37.000], ["M7", 40.001, 87.000], ["M7", 90.002, 87.000], ["M7", 140.003, 87.000], ["M7", 190.004, 87.000]]
