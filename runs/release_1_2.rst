Release 1.2: spare cells and the revision field
===============================================

Release 1.2 keeps 1.1's core, die, pins, SRAM row, bumps and grid, and changes three
things:

* ``ID[7:0]`` comes from one tie cell a bit behind a kept wrapper (``u_apb.u_revision``),
  so that a metal change can set it. Its value stays 0x01.
* 48 groups of spare cells stand over the standard-cell area (specification, floorplan
  section "Spare cells", which derives the mix, the tiles and the 18 um reach).
* Placement shifts each engine's cells over its own SRAM pair between two spreads.

Engines swapped by the revision field
-------------------------------------

The eight tie cells were the only netlist change, yet on the next placement engines 1
and 2 changed places, and CI's floorplan check failed on it::

    FAIL units: engine 1 cell mean x 148.5 um lies outside its SRAM pair at 100.4 to 143.8 um
    FAIL units: engine 2 cell mean x 122.6 um lies outside its SRAM pair at 146.0 to 189.5 um

The engines pull alike on the shared units, so the quadratic start puts all three near
the middle, and the spreading keeps whatever order they happen to take. Moving each
engine's start over its pair did not help: a start that is one heap is loosened before
spreading, and the engines swapped again (147.4 and 121.6 um). The placement now runs a
first spread, shifts each engine's cells as one so that their mean lies over the middle of
its pair, and spreads again from there, which keeps the order. The engines' means on the
final layout are 84.7, 114.2 and 154.8 um, 13.4 to 13.8 um inside the pair edges for
engines 0 and 1 and 8.8 um for engine 2 (1.1: 4 to 5 um).

The spares brought one fault in the clock-tree stage. The step that clears cells off the
grid's V1 cuts moves a cell two sites at a time and fixes it while the rows are
legalized; it moved an engine flop onto a spare group, and the legalizer stopped on the
overlap (DPL-0033). A step onto a fixed cell is now tried the other way.

Spare cells as placed
---------------------

=========================================  ==============================================
item                                       placed
=========================================  ==============================================
groups                                     48 (8 in SRAM channels), 6 tiles without one
spare cells                                728, 1.37% of the logic cells of global
                                           placement
gates and ties                             96 INVx1, 96 NAND2x1, 96 NOR2x1, 48 each of
                                           AOI21x1, OAI21x1, AOI22x1, XOR2x1, BUFx4,
                                           TIEHIx1 and TIELOx1
flops                                      96 on ``clk``, 8 on ``pclk`` (the four
                                           north-west tiles)
area                                       94.6 um2, 0.40% of the core
worst distance to a spare of each kind     14.9 to 16.1 um (limit 18 um)
worst distance to a spare flop             14.8 um on ``clk``, 15.5 um on ``pclk``
=========================================  ==============================================

``make check-spares`` holds the count of each kind in every group and the largest
distance from a placed logic cell to each kind and to a flop of its clock. Its bad case
(a group short of a NAND2 and of its flops, cells far from every spare, a ``pclk``
register with no ``pclk`` spare) fails with 17 failures, and a copy of a real placement
with group 4_3 deleted failed with 11.

Cost of the spares on the clock trees: the 104 flops add 96 sinks to ``clk`` (14,743
in all, 0.7%) and 8 to ``pclk`` (479, 1.7%). The tree builder balances them with the
other sinks; insertion and skew at SS stayed at 269.1 ps and 42.2 ps (1.1: 269.4 and
39.2 ps). They sit on the chains of their clock by location, which lengthens the ``clk``
chains to 982 or 983 flops and the ``pclk`` chain to 479.

Before and after
----------------

The 1.2 figures are from the closing run at commit 88bbd98 (run record "Closing runs,
release 1.2 and ECO 1"); a run of the same flow in the working tree before it gave the
same figures.

==================================  ================================  ================================
figure                              release 1.1 (18d2bf3)             release 1.2
==================================  ================================  ================================
verdict                             SIGNOFF PASS                      SIGNOFF PASS
cells at synthesis                  51,781                            51,858 (8 ties, wrapper)
placed cells, cell area (um2)       60,480, 9,995                     61,902, 10,157
placed utilization                  63.2%                             63.9%
setup WNS / TNS at SS (ps)          +70.1 / 0                         +68.3 / 0
hold WNS at FF (ps)                 +10.5                             +12.1
routed wire (um)                    344,436                           358,433 (+4.1%)
vias                                579,112                           592,376
power, workload at TT (mW)          44.41 (estimate)                  45.12 (estimate)
logic power without SRAMs (mW)      7.43                              8.13
clock power (mW)                    4.12                              4.68
clk insertion / skew at SS (ps)     269.4 / 39.2                      269.1 / 42.2
port register skew at SS (ps)       13.6                              9.4
drop VDD / VSS, fixed alignment     2.29% / 1.75%                     2.30% / 1.83%
engine x means (um)                 93.5, 104.3, 151.0                84.7, 114.2, 154.8
==================================  ================================  ================================

The spares themselves cost little wire: placed with and without them on the same
netlist, the global-route wire differed by 1,526 um (0.3%). Most of the 4.1% comes from the engines' new positions, which
hold each engine over its pair by 9 to 14 um rather than 4 to 5 um. The clock power rose
0.56 mW with the 104 spare flops on the trees and the longer clock wires of the moved
engines.

Not checked
-----------

* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* The placement was run with one seed; whether the two-spread start holds the engines
  over their pairs for other netlists is seen only in the floorplan check of each run.
