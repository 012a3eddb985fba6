Release 1.5
===========

Release 1.5 places each engine over its own SRAM pair by floorplan regions instead of a
shift between two spreads, and takes three base-layer changes that waited for a new base.
The outline, core, SRAM row, pins, bump alignment, grid and spare rule are those of
release 1.4.

* Placement: a region per engine (the column over its pair) and one for the merge (a
  square at the ``bs_`` pins), derived in ``flow/floorplan.py``; the global placer keeps
  each unit's cells in its region, and the regions end before the spares go in.
  Placement density 0.80, setup repair margin 60 ps.
* RTL: the state and checkpoint flops of ``SIG`` contexts 3, 4 and 7, which no bin can
  select, are dropped in each engine, with the numbering kept and two assertions that
  no item names them and the coder writes none back. The assertions of the engines, the
  APB bank and the core's crossing side wait for their domain's first reset. ``ID[7:0]``
  reads 0x05.
* Cases: four queued re-encodes (DR-43) join the extra bench and CI.

Placement attempts
------------------

Every attempt ran on release 1.4's netlist (commit 24805db) with the same floorplan,
grid and spare rule, and was judged at placement on the units picture, the wire by
unit pair, the global-route estimate and the worst paths before it was routed. The
figures at placement are the legalized half-perimeter wire and the setup WNS at SS
with ideal clocks; the routed ones come from the flow's own route stage.

=====  ==========================================  ========  ========  ==========  =========  ========
run    regions and settings                        HPWL      setup     routed      setup at   overflow
                                                   placed    placed    wire (um)   SS after   estimate
                                                   (um)      (ps)                  routing    placed
                                                                                   (ps)
=====  ==========================================  ========  ========  ==========  =========  ========
1.4    no regions, shift between two spreads       308,590   -32.1     357,915     +92.2      2 tracks
A      engines 72.5 um high (56% of their area),   319,836   -120.9    not routed             not kept
       north band free; merge strip 4.3 um wide
B      A with a controller region in the pocket    364,118   -96.1     not routed             not kept
       west of its channel and a band over its
       SRAM
C      engines in full columns; merge strip        317,138   -79.1     not routed             1 track
D      engines 39.7 um wide (56%), full height;    350,608   -100.1    not routed             2 tracks
       merge square; controller pocket
E      full columns; merge square; controller      346,825   -24.5     396,765     +74.5      none
       pocket up to y = 61.6 um
F      full columns; merge square                  316,269   not kept  363,335     +77.9      not kept
G      F, setup margin 110 ps                      316,269   not kept  366,325     +156.5     1 track
H      F, density 0.70                             304,330   -38.4     352,542     +56.4      1 track
I      F, density 0.80, setup margin 60 ps         292,972   -38.5     342,446     +107.0     1 track
J      F, density 0.75, setup margin 60 ps         298,340   -29.9     347,128     +90.9      3 tracks
=====  ==========================================  ========  ========  ==========  =========  ========

The placer keeps every cell of no region out of all regions (``GPL-9040``), so whatever a
region frees is taken by the west units, and that decided the shape of the columns:

* A. The band over the short columns drew the controller and the APB bank away from the
  west strip (controller cells from x = 9 to 95 um), and the worst path ran inside the
  controller (``tag_valid[2]`` to ``hold_cx[7]``, -120.9 ps).
* B. A controller region over its SRAM pushed the intake north and east (x to 114 um).
* D. Narrow columns left 3 um strips between the engines, which the intake filled from
  x = 15 to 143 um.
* E. A controller region in the pocket west of its SRAM's channel, sized from its area,
  reaches y = 61.6 um and so covers the lowest ``lv_`` pins. It cut the controller's
  wire from 18.2 to 14.8 mm but put it 60 um from the settings crossing (7,182 um on the
  346 nets between them, against 1,369 in release 1.4) and spread the intake (25,404 um
  inside it against 21,777). Routed, the wire rose 11%.
* C and F. Full columns with no region for the west units gave the best wire at 0.62.
  Against release 1.4 the engines' own nets shrank by 7,200 um, but the nets between an
  engine and the units outside its column grew, such as engine 0 to the requantizer
  (931 to 4,526 um) and engine 2 to the controller (566 to 2,257 um), since the shift had
  let each engine reach towards the west strip. The merge square held its 607 cells in
  13 um, against a 4.3 um strip in C.

At density 0.62 the placer spread each engine over its whole column: the SRAM pin nets of
engines 0 and 1 averaged 46 um. At 0.80 each engine stays together over its pair and the
pin nets average 20 um, which took the routed wire from 363,335 um (F) to 342,446 um (I),
under release 1.1's 344,436 um. The tighter placement cost setup, 56.4 ps at 0.70, so the
repair margin rose from 10 to 60 ps. At 110 ps repair overshot to +156.5 ps with 2,350
more cells and 3,000 um more wire (G). I was taken, and its layout signed off its timing
at +118.7 ps setup at SS and +12.6 ps hold at FF (``signoff run --only timing``), and its
layout checks (placement, grid, macros, routing, DRC, LVS, power and drop) passed, with
29.34 mW and a drop of 1.58%.

The estimate at placement keeps one or two gcell edges a track short in every layout
with or without regions; the route stage's global route ends with none, and detailed
routing ended with no violation in every routed attempt.

The floorplan check
-------------------

``make check-floorplan`` now also requires at least 90% of each engine's cells, by centre,
inside the engine's region of the floorplan's DEF, and prints the context file's share.
Release 1.4's placement (close run at 647b029) against the 1.5 regions::

    engine 0: 69.4% of 11081 cells inside region engine_0, context file 34.1% of 899 cells
    engine 1: 49.0% of 11097 cells inside region engine_1, context file 0.0% of 898 cells
    engine 2: 73.1% of 10820 cells inside region engine_2, context file 36.4% of 899 cells
    FAIL regions: engine 0 has 69.4% of its 11081 cells inside its region, not 90%
    FAIL regions: engine 1 has 49.0% of its 11097 cells inside its region, not 90%
    FAIL regions: engine 2 has 73.1% of its 10820 cells inside its region, not 90%

The bad case in ``tests/cases/floorplan`` gains a region that its engine cell lies
outside of, and fails with the two new lines as it must.

The base-layer changes
----------------------

The state and checkpoint flops of ``SIG`` contexts 3, 4 and 7 are gone, 42 flops and 9
clock gates an engine. Synthesis at 24805db and at 4e3531f (``build/sbec/synth/cells_by_unit.rpt``):

==========  ===============  ===============  ===============
engine      cells            flops            area (um2)
==========  ===============  ===============  ===============
0           11,073 → 11,175  3,424 → 3,382    1,851.9 → 1,832.1
1           11,090 → 10,969  3,424 → 3,382    1,850.7 → 1,825.0
2           10,806 → 10,940  3,424 → 3,382    1,834.9 → 1,813.5
block       51,575 → 51,709  15,112 → 14,986  8,413.3 → 8,341.7
==========  ===============  ===============  ===============

The area fell in each engine, while synthesis mapped the rest of the engine logic
differently and the cell count rose in engines 0 and 2. The worst path at synthesis moved
to engine 1's row state, which fans out into the context file's restore and initialize
select; after layout the worst path at SS is elsewhere and the setup is +125.6 ps. The
assertions, their first-reset records and the bad copies that still fire them are in the
verification plan, section "Release 1.5: unused contexts and assertions before reset".

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 4e3531f, 25 min 38 s::

    PASS  mutants      2 of 2 items passed, 909 s
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS signoff (989 s)
    PASS clock_trees (261 s)
    PASS vt_share (1 s)
    PASS straps (14 s)
    PASS scan_sim (11 s)
    PASS reset_sim (12 s)
    PASS netlist_extra (74 s)
    PASS views_check (18 s)
    PASS spares (12 s)
    9 passed, 0 failed

``signoff run signoff/sbec.toml --release`` in the same clone afterwards, 16 min 10 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A run of the same commit in the working tree, without ``--record``, gave the same
figures and failed only the record check on the old wire (``wire_length_um: 3.4053e+05,
recorded as 3.5792e+05``), which the closing run renewed.

Before and after
----------------

From ``scripts/release_figures.py`` on the closing runs of 1.5 and 1.4 (commit 647b029):

=================================  ===============================  ===============================
figure                             release 1.5                      release 1.4
=================================  ===============================  ===============================
cells at synthesis                 51,709                           51,575
placed cells, utilization          60,619, 63.3%                    61,785, 63.8%
setup at SS (func)                 +125.6 ps                        +108.1 ps
setup at FF (func)                 +419.8 ps                        +394.5 ps
hold at SS (func)                  +35.0 ps                         +33.8 ps
hold at FF (func)                  +11.2 ps                         +10.7 ps
hold at the ports (FF)             +19.9 ps                         +19.9 ps
bin rate (throughput run)          945 per mille                    945 per mille
shift setup at SS                  +393.9 ps                        +244.0 ps
routed wire                        340,526 um                       357,916 um
vias                               592,525                          591,661
power: logic                       2.93 mW                          2.94 mW
power: clock tree and gates        4.56 mW                          4.40 mW
power: SRAM views                  1.35 mW                          1.35 mW
power: SRAM budget                 21.00 mW                         21.00 mW
power: total                       29.83 mW                         29.69 mW
drop VDD / VSS                     1.41% / 1.42%                    1.48% / 1.41%
``clk`` insertion / skew at SS     262.2 / 44.0 ps                  264.4 / 41.9 ps
engine means (placement)           73.7, 119.3, 163.8 um            88.8, 109.1, 155.4 um
SRAM pin nets, mean HPWL           19.7, 19.5, 20.7 um              40.8, 40.9, 33.3 um
spares, worst distance             724, 16.0 um                     728, 16.2 um
SLVT share                         3.6%                             3.4%
M6 / M7 strap tracks               19.6% / 17.9%                    19.6% / 17.9%
views, worst optimistic port       +3.0 ps setup, +7.7 ps hold      +3.2 ps setup, +6.9 ps hold
=================================  ===============================  ===============================

Setup, hold, the ports, shift, the ``VDD`` drop, the strap shares and the spare distance
held or improved. The worst setup path of 1.4, inside engine 0's coder, gained with the
compact columns and the 60 ps repair margin. These went a little worse:

* Vias, 864 more (0.15%). The router took 1,011 um more wire to M6 and M7 over the
  denser columns, and less on M2, M3 and M5, and every such route needs a via stack.
* Power, 0.14 mW more, all in the clock tree's buffers (3.49 to 3.65 mW, ``make
  clock-power``; the gates, the flops' and the SRAMs' clock pins are unchanged). The review
  measured the ``clk`` tree's routed wire at 25,335 um against 19,323 um in 1.4. At
  density 0.80 the cells fill 10 um bins of the engine columns up to 92%, where 1.4 reached
  72%, and the router and the drop figures above show no harm from it.
* The ``VSS`` drop, 1.418% against 1.413%, while ``VDD`` fell from 1.48% to 1.41%. The
  engines' current moved with them; the change of 0.005 points was not analysed further.
* The tree skew, 44.0 ps against 41.9 ps, within the 62.5 ps bound; sign-off's own clock
  skew on timed paths fell from 34.4 to 19.7 ps.
* The SLVT share, 3.6% against 3.4%, from the repair at the 60 ps margin.
* The views' hold at ``scan_in[0]``, 7.7 ps optimistic against 6.9 ps, within the 10 ps
  limit. The port's hold slack rose from 39.9 to 50.8 ps at sign-off, and the view follows
  it less closely.

Not checked
-----------

* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* Every attempt used one seed; the attempts differ by their regions and settings, not by
  draws.
* The service order of queued re-encodes is not checked by the bench (DR-43).
