Macro placement by data flow
============================

In release 1.0 the SRAM row started at the west edge of the core and left its free
31.7 um in the east. The placer put the engines' logic east of their pairs (on average
77, 27 and 26 um east of the pairs' centres on the final layout), and engine 0's pair
lay under the west units. Fences had been tried in 1.0 and fought the placer (run
record "Unit placement and engine columns"), so this time we moved the macros and left
the cells to the placer.

The floorplan script now takes the side that each pair's pins face (back to back, pins
outward, as in 1.0, or face to face, pins inward with one channel between the halves),
the centre of each pair, and the side and centre of the controller's SRAM. Every pin
edge keeps its 10 um channel with a soft blockage at the mouth. The core, die, pins,
bump lattice and grid are unchanged.

Arrangements compared at placement
----------------------------------

The 1.0 placement showed where the units want to be. The west units (intake,
requantizer, store bus head, controller, APB bank and settings) hold a third of the cell
area and fill the west 55 to 60 um, and the engines share the rest. Three engine
columns east of that strip have their centres near x = 80, 124 and 167 um, which is as
far east as a row of pairs can go once the last pin edge keeps its channel. Each
arrangement was taken from the same netlist through placement and scan stitching
(``make place``), and read with ``make unit-report`` and a global route of the placed
database.

* A: pairs back to back and packed against the east edge, the free width between the
  controller's channel and engine 0's west channel. Pairs from x = 60.2, 103.6 and
  147.1 um.
* B: pairs face to face and packed against the east edge. Each engine's two SRAMs then
  share one channel, where its store's column registers can sit. Pairs from x = 54.8,
  100.4 and 146.0 um. The controller's SRAM at the west edge, pins east.
* C: as B, moved 5.4 um west, which leaves a 6.5 um strip of rows at the east edge and
  centres the engines' expected means in their pairs.
* D: as B, with the controller's SRAM moved east to x = 28.0 um (pins east), nearer the
  VSS bump column at x = 40 um.
* E: as B, with the controller's SRAM centred under that bump column (x = 31.6 to
  48.4 um) and its pins facing west, towards its own logic.

D and E came after B had been routed, for the reason in "Routed results" below.

Figures at placement: SS, ideal clocks, placement parasitics. The pin half-perimeter
is the sum over signal nets; the global route is the router's own on the placed
database with M2 to M7.

=====================================  ==============  ==============  ==============  ==============  ==============  ==============
figure at placement                    1.0             A               B               C               D               E
=====================================  ==============  ==============  ==============  ==============  ==============  ==============
engine 0 x mean, 10-90% (um)           122.1, 73-163   95.3, 61-156    87.5, 40-157    98.5, 65-157    93.2, 62-157    93.2, 62-158
engine 0 pair (um)                     28.5-61.9       60.2-93.6       54.8-98.2       49.4-92.8       54.8-98.2       54.8-98.2
engine 1 x mean, 10-90% (um)           115.4, 80-167   104.9, 54-163   106.1, 57-161   106.1, 54-164   103.5, 49-162   104.2, 51-161
engine 1 pair (um)                     71.9-105.4      103.6-137.1     100.4-143.8     95.0-138.4      100.4-143.8     100.4-143.8
engine 2 x mean, 10-90% (um)           157.6, 117-183  150.2, 131-178  150.6, 132-179  153.9, 134-184  150.7, 132-179  150.7, 132-179
engine 2 pair (um)                     115.4-148.8     147.1-180.5     146.0-189.5     140.6-184.1     146.0-189.5     146.0-189.5
engines over their own pairs           none            1, 2            all             1, 2            all             all
intake, requantizer, bus x mean (um)   40.1            39.1            48.5            41.2            39.7            40.9
controller x mean (um)                 28.9            31.2            20.5            29.7            16.3            15.8
controller's SRAM (um)                 1.7-18.4        1.7-18.4        1.7-18.4        1.7-18.4        28.0-44.7       31.6-48.4
merge x mean (um)                      181.9           181.6           180.2           182.2           181.6           181.4
APB bank, settings x mean (um)         40.7            26.5            29.4            25.2            24.4            25.3
pin half-perimeter (um)                299,856         296,808         297,292         298,403         299,188         300,031
SRAM pin nets, engine 0 (um)           12,116          10,655          12,514          12,591          12,441          12,008
SRAM pin nets, engine 1 (um)           13,425          12,563          12,084          12,398          11,946          12,126
SRAM pin nets, engine 2 (um)           7,434           9,131           9,172           8,422           9,194           9,366
store words into engines 0/1/2 (um)    3,883 / 4,032   4,096 / 5,428   3,430 / 4,281   3,539 / 4,337   3,582 / 4,167   3,518 / 4,138
                                       / 5,405         / 4,760         / 4,918         / 4,947         / 4,809         / 4,937
setup WNS / TNS (ps)                   -21.8 / -498    -46.5 / -176    -29.7 / -390    -46.8 / -1129   -83.6 / -3929   -30.0 / -408
hold WNS (ps)                          17.2            15.3            14.5            15.9            15.6            15.4
global route wire (um)                   458,298         455,200         455,497         456,954         458,705         458,401
global route usage                     13.83%          13.72%          13.78%          13.83%          13.91%          13.89%
tightest 2.3 um cell                   112%            115%            110%            115%            110%            113%
=====================================  ==============  ==============  ==============  ==============  ==============  ==============

No arrangement overflows. The tightest cell of each lies at the top of an SRAM pin edge,
where the pins' wires turn north, and in each less than 0.2% of the die is above what
detailed routing can fill.

B was chosen at placement: it was the only one of the first three with every engine's
mean over its own pair, its TNS was better than 1.0's, and its wire was within 0.2% of
the shortest. A had the shortest wire and the least TNS, but engine 0's mean lay 1.7 um
east of its pair. C moved the pairs west and engine 0's logic moved east, out of its
pair, with the worst TNS of the three.

The placer forms no clean columns in any of them. Each engine's context file (about
3,700 cells with its checkpoint copy) is held to the rest of the engine by few nets and
is placed where room is left, for engine 1 in the north-west. The SRAM pin nets stay
long because the pins stand along the SRAMs' 42 um edge and the logic starts above the
row.

Routed results
--------------

B was routed and signed off in a trial run (``make signoff`` in the working tree at
commit 6881d34). Every check passed but the record, and the figures were close to 1.0's:
wire 346,669 um against 347,814 um, power 44.66 mW against 44.46 mW, setup +99.6 ps at
SS and hold +12.0 ps at FF. The static drop on ``VSS`` rose from 2.77% to 2.91%, at the
controller's SRAM (x = 10.1 um), which stands 30 um west of the nearest ``VSS`` bump
column. That left 0.09% of the 3% limit.

The controller's SRAM had kept its 1.0 place in A, B and C, and it draws 3 mW like the
others. D and E moved it to the bump column. They were judged
at placement like the rest and then, since placement shows no drop, taken through
routing for the power and drop checks of sign-off (``signoff run signoff/sbec.toml
--only power,ir``) and nothing else:

===========================  ==============  ==============  ==============  ==============
routed figure                1.0             B               D               E
===========================  ==============  ==============  ==============  ==============
routed wire (um)             347,814         346,669         348,326         344,436
global route wire (um)       473,436         470,278         473,370         466,349
cells after routing          60,726          61,222          60,470          60,480
power at TT (mW)             44.46           44.66           44.85           44.41
clock power (mW)             4.13            4.31            4.52            4.12
drop VDD / VSS               2.33% / 2.77%   2.29% / 2.91%   2.30% / 1.96%   2.29% / 1.75%
setup WNS in the flow (ps)   +145.7          +89.2           +69.0           +63.2
===========================  ==============  ==============  ==============  ==============

In D the controller's logic stayed in the west strip (mean x = 16.3 um), west of its
SRAM, whose pins faced away from it, and placement TNS grew tenfold. E turns the SRAM to
face that logic. It keeps B's placement timing, lowers the drop on both rails to at most
2.29%, and has the least wire and power of all. We took E. Its closing run is in the run
record "Closing run, release 1.1".

What was not done: the arrangements were placed once each with one seed, so differences
of a few tenths of a percent in wire are within what another seed could move. A, B and C
were not routed; D and E were routed for the drop alone and not signed off.
