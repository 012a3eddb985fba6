# Feed points for the drop at the worst alignment: the grid moved 36 um north, so the nearest VDD bumps stand 4 um clear of the SRAM row's top edge. For information only.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M7", 15.248, 48.000], ["M7", 69.648, 48.000], ["M7", 113.168, 48.000], ["M7", 167.568, 48.000], ["M7", 15.248, 98.000], ["M7", 69.648, 98.000], ["M7", 113.168, 98.000], ["M7", 167.568, 98.000]]
sources.VSS = [["M7", 36.368, 23.000], ["M7", 90.768, 23.000], ["M7", 145.168, 23.000], ["M7", 188.688, 23.000], ["M7", 36.368, 73.000], ["M7", 90.768, 73.000], ["M7", 145.168, 73.000], ["M7", 188.688, 73.000], ["M7", 36.368, 123.000], ["M7", 90.768, 123.000], ["M7", 145.168, 123.000], ["M7", 188.688, 123.000]]
