Unit placement and engine columns
=================================

The plan puts each engine in a column over its own SRAM pair, with the intake,
requantizer and controller in a west strip. The placer is not told about units, so we
coloured the units on the layout with the 1.5:1 die (commit 4728059, ``make
picture-units``) and measured where each lies. Engine 2 sits over its pair, but
engines 0 and 1 sit over the middle of the core, 77 um and 27 um east of their pairs'
centres on average. The west units (about 17,000 cells) fill the west third, over
engine 0's pair. Each store's read data registers stay beside their SRAMs, and the
layout met timing (setup +157.1 ps at SS, sign-off run of that commit).

We then tried to hold each engine to its column with placement fences (one inclusive
region per engine, from the middle of the channel on either side of its pair, the
last one to the east edge). This decided two things:

* Columns of the core's full height stopped global placement::

      [ERROR GPL-0301] Utilization 180.928 % exceeds 100% in region top-level.

  The placer keeps every cell outside a fence out of the fenced area, so the west
  units had only the 21.7 um strip west of engine 0's column.
* Columns that stop 20 um below the core's top edge, leaving a north band for the
  other units, placed, but with 19% more wire, and the clock-tree stage then stopped
  in legalization::

      [WARNING DPL-0005] Overlap check failed (1).
       TAP_TAPCELL_ROW_312_2422 (TAPCELL_ASAP7_75t_R) overlaps g_eng\[0\].u_eng.clockgate$_212
      [ERROR DPL-0033] detailed placement checks failed during check placement.

=====================================  ====================  ====================
figure at placement (SS, no tree)      no fences             columns, north band
=====================================  ====================  ====================
setup WNS / TNS (ps)                   -21.8 / -498.3        -14.0 / -221.6
hold WNS (ps)                          17.2                  7.3
legalized wire length (um, HPWL)       299,856               357,391
clock tree stage                       passes                DPL-0033
=====================================  ====================  ====================

The fences were not kept: they cost a fifth more wire, and the clock-tree stage's
legalization failed beside them. The specification's floorplan section describes the placement as
it is, with the picture.
