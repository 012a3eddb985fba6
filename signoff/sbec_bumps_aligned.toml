# Feed points on the M7 straps nearest the bumps, at the alignment that the integration notes fix.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 15.248, 12.000], ["M7", 69.648, 12.000], ["M7", 113.168, 12.000], ["M7", 167.568, 12.000], ["M7", 15.248, 62.000], ["M7", 69.648, 62.000], ["M7", 113.168, 62.000], ["M7", 167.568, 62.000], ["M7", 15.248, 112.000], ["M7", 69.648, 112.000], ["M7", 113.168, 112.000], ["M7", 167.568, 112.000]]
sources.VSS = [["M7", 36.368, 37.000], ["M7", 90.768, 37.000], ["M7", 145.168, 37.000], ["M7", 188.688, 37.000], ["M7", 36.368, 87.000], ["M7", 90.768, 87.000], ["M7", 145.168, 87.000], ["M7", 188.688, 87.000]]
