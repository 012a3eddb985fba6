Trial synthesis and the engine count
====================================

The first synthesis of the complete RTL (commit ac8dad9, ``make synth``, SS corner,
LVT and RVT, registers kept, clock gates inferred) gave these counts by unit.

=====================  ======  ======  ========
unit                   cells   flops   um2
=====================  ======  ======  ========
engine 0               10,634  3,424   1,832.0
engine 1               10,854  3,424   1,835.5
engine 2               10,708  3,424   1,820.6
intake                 6,332   1,871   1,064.5
rate controller        4,598   902     655.8
requantizer            3,010   854     471.3
settings crossing      2,182   577     314.6
APB bank               1,327   469     223.7
merge                  615     158     91.7
store bus, top, syncs  263     6       29.6
total                  50,523  15,109  8,339.4
=====================  ======  ======  ========

Engine count (DR-11). An engine is about 10,730 cells and the rest about 18,330.

=========  ========  ================  ================  ====================
engines    cells     core width (um)   SRAM row (um)     distance from 50,000
=========  ========  ================  ================  ====================
2          ~39,800   ~167              113.6             ~10,200
3          50,523    188.5             157.0             523
4          ~61,250   ~210              200.5             ~11,250
=========  ========  ================  ================  ====================

The SRAM row is (2N + 1) x 16.72 um plus (N + 1) channels of 10 um; the core width
follows from the area at 56% and the 1.5:1 aspect. Three engines come nearest 50,000
and their row fits, so ``NUM_ENGINES`` stays at 3. The widths for two and four engines
are computed from the scaled cell area, not synthesized.

Against the plan's budgets the engines are 11% under (12,000 each) and the intake,
requantizer and merge together 66% over (10,000 against 6,000). The intake carries
per-slice partial words, a 4-word queue and the 8-record compaction; no function
was cut or added to move the total.
