Storksbill-EC releases
======================

Release 1.8, revision 0x07
--------------------------

Release 1.8 is a new base for every layout: ``sbec`` at both grades and ``sbec_wide``.
``ID[7:0]`` reads 0x07. Registers, interrupt behaviour, payload bits, clocks and port
budgets are release 1.7's, and a part differs from 0x06 at its ports in two cases only
(interface, "Registers"). Release 1.7 stays buildable at 9d8535c.

What changed:

* RTL. ``lv_ready``, ``qp_valid``, ``rq_valid``, ``bs_tvalid`` and ``apb_pready`` are gated
  with their domain's synchronized reset, so none completes a transfer at the edge where
  the reset applies (DR-67). The controller decides each slice's switch at its judgement,
  and the settings unit and the slice views take the switches from its judge register
  (DR-68). A set that completes its switch restarts the row timer in the judge cycle
  (DR-70).
* Grid. The share checks count each strap with the kit's spacing for its width (DR-69).
  Both outlines have 11 M6 straps of each net a bump pitch over the SRAM row, and the
  ``VSS`` M7 straps are 0.416 um wide. North of the band ``sbec``'s ``VDD`` straps are
  0.416 um wide (specification, "Power grid").
* Testbench. ``reset_edge``, ``switch_late`` and ``switch_capture`` join ``make sim`` and
  the extra bench of every sign-off configuration. Each fails on revision 0x06
  (verification plan, "Reset edges and switches at frame ends").

Verdict
~~~~~~~

All three levels are signed off by the closing run at commit db98c7b, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` (run record "Release
1.8, revision 0x07")::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed at each level, with the extra bench's 31 runs on the routed
netlist. The release bars on those layouts, each with its own output folder::

    signoff run signoff/sbec.toml --release       SIGNOFF PASS sbec: 29 passed, record 17 of 17 (16 min 16 s)
    signoff run signoff/sbec_1g.toml --release    SIGNOFF PASS sbec_1g: 29 passed, record 17 of 17 (17 min 27 s)
    signoff run signoff/sbec_wide.toml --release  SIGNOFF PASS sbec_wide: 29 passed, record 17 of 17 (15 min 59 s)


=================================  ===================  ===================  ===================
figure                             ``sbec`` 800 MHz     ``sbec`` 1 GHz       ``sbec_wide``
=================================  ===================  ===================  ===================
``ID[7:0]``                        0x07                 0x07                 0x07
die                                195.21 x 130.14 um   same                 225.18 x 112.59 um
utilization at the floorplan       56.75%               same                 56.01%
cells at synthesis, placed         53,154, 63,438       same                 53,230, 62,092
setup slack at SS / FF             +201.2 / +411.2 ps   +13.1 / +172.8 ps    +81.1 / +413.7 ps
hold slack at SS / FF              +30.5 / +11.7 ps     same                 +39.5 / +11.3 ps
hold at the ports (FF)             +43.7 ps             same                 +47.7 ps
routed wire, vias                  333,625 um, 592,276  same                 363,266 um, 607,934
power on the workload at TT        29.95 mW (estimate)  37.12 mW (estimate)  30.08 mW (estimate)
drop VDD / VSS                     1.49% / 1.61%        1.85% / 2.00%        1.62% / 1.96%
``clk`` insertion / skew at SS     254.2 / 29.8 ps      same tree            264.9 / 34.2 ps
SLVT share                         7.8%                 same                 1.7%
M6 / M7 strap share                19.4% / 18.4%        same                 19.3% / 18.3%
bin rate                           944                  944                  944
=================================  ===================  ===================  ===================

Against release 1.7 the 1 GHz setup slack fell from +31.6 to +13.1 ps (the ``bs_tready``
port into the merge), and the ``VSS`` drop rose by 0.22 points on ``sbec`` and 0.39 on
``sbec_wide``, each within its limit. The run record compares every figure.

Open items
~~~~~~~~~~

Every item of release 1.7 stays open, and these are new:

* ``switch_capture`` brackets the capture only at the whole clock ratios of the two
  grades, not on a drifting ``pclk``.
* The grid stage's input stamp does not see ``PDN_`` settings given on the make command
  line, so such an override does not rebuild the grid.
* The step that moves cells off the grid's V1 cuts reports the cells it leaves and does
  not fail. Sign-off's routing and DRC checks judge the result.
* Release 1.7's run record gives 6.65% as release 1.6's drop at the worst alignment.
  That figure comes from the first closing run (run record "Closing run: 1.5:1 die,
  fullness case, SIGNOFF PASS"). On release 1.8's layout it is 3.71% on ``VDD``.

Release 1.7, 2:1 derivative
---------------------------

Release 1.7 adds ``sbec_wide``, a second layout of the release 1.6 RTL for a 2:1
landscape slot, sold at 800 MHz only. It reads ``ID[7:0]`` 0x06, and its ports,
registers, clocks, port budgets and SRAM budget are those of ``sbec`` at 800 MHz. The
cell is named ``sbec`` in both layouts, so a chip takes one or the other. The 1.5:1
layout and its two grades are release 1.6's, rebuilt unchanged. The derivative is built
by ``make LEVEL=sbec_wide`` and signed off by ``signoff/sbec_wide.toml``, which adds a
die-area goal of at most 25,405 um2 to the limits of ``sbec`` (integration notes, "2:1
derivative (release 1.7)"). Release 1.6 stays buildable at 3d8acbe.

What changed:

* Flow. ``make`` takes ``LEVEL``; a derivative's settings file overlays
  ``flow/config.mk``, and its stamps, build folder, netlist runs, views and sign-off
  folder are its own. The floorplan script sizes a core without a core aspect ratio from
  the die's ratio on whole rows, and refuses a die over the area goal. The north pin
  spans are a setting. Feed points come only from bumps over the core's straps. The
  views write their abstract once a layout, for its first grade.
* Derivative. Die 225.18 x 112.59 um (25,353.0 um2), core 4,106 sites by 401 rows
  (221.724 x 108.27 um) at 55.94%, engine pairs spread under their columns, 13 M6
  straps of each net a pitch over the SRAM row, ``VDD``'s wide straps north of it, and
  the APB pins over the west strip (specification, "Derivative outline (release 1.7)").
* Checks. The floorplan check holds the die area, the margins and the site and row grid,
  with a bad 2:1 case of 402 rows. The views check times a port group that sign-off's
  table misses in a flat session on sign-off's own database, parasitics and constraints
  (DR-66). CI takes the derivative through placement, equivalence, its early sign-off
  and its floorplan and spare checks, and ``make signoff`` signs off all three levels.

Verdict
~~~~~~~

All three levels are signed off by the closing run at commit 8b29f55, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` (run record "Release
1.7, 2:1 derivative")::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed at each level. The release bars on those layouts, each with
its own output folder::

    signoff run signoff/sbec.toml --release       SIGNOFF PASS sbec: 29 passed, record 17 of 17 (12 min 39 s)
    signoff run signoff/sbec_1g.toml --release    SIGNOFF PASS sbec_1g: 29 passed, record 17 of 17 (12 min 26 s)
    signoff run signoff/sbec_wide.toml --release  SIGNOFF PASS sbec_wide: 29 passed, record 17 of 17 (12 min 1 s)

The 1.5:1 part's final DEF is byte for byte that of f921826, and its figures are release
1.6's. The derivative against it at 800 MHz:

=================================  ===================  ===================
figure                             ``sbec``             ``sbec_wide``
=================================  ===================  ===================
die                                195.21 x 130.14 um   225.18 x 112.59 um
utilization at the floorplan       56.64%               55.94%
cells at synthesis, placed         53,175, 64,460       53,033, 62,100
setup slack at SS / FF             +222.5 / +418.2 ps   +99.8 / +381.3 ps
hold slack at SS / FF              +33.5 / +12.0 ps     +32.3 / +12.1 ps
hold at the ports (FF)             +40.4 ps             +45.7 ps
routed wire, vias                  335,340 um, 594,252  363,019 um, 609,141
power on the workload at TT        30.03 mW (estimate)  30.17 mW (estimate)
drop VDD / VSS                     1.42% / 1.39%        1.71% / 1.57%
``clk`` skew / insertion at SS     41.8 / 254.1 ps      29.8 / 249.1 ps
SLVT share                         8.4%                 1.9%
M6 / M7 strap share                19.6% / 17.9%        18.3% / 17.8%
bin rate                           944                  944
=================================  ===================  ===================

Open items
~~~~~~~~~~

``tb/pending`` is empty, and every item of release 1.6 stays open as listed there. For
the derivative:

* The drop with the bump lattice off the fixed alignment reaches 3.77% on ``VDD`` (25 um
  east and 36 um north), over 3%, for information; the integration notes fix the
  alignment.
* The choice of the wide north straps rests on a comparison made on the first layout,
  before the APB pins moved.
* A chip that uses both outlines needs two cell names; both are ``sbec`` here.

Release 1.6, revision 0x06
--------------------------

Release 1.6 is a new base, sold at two speed grades on one layout: 800 MHz, judged by the
specification's limits (``sbec``), and 1 GHz, judged by the 1 GHz grade's limits
(``sbec_1g``). The port budgets are the same in time at both, and ``ID[7:0]`` reads 0x06
at both. No register, interrupt behaviour or payload bit changes; a row's first bin comes
one cycle later and its payload words two cycles later against its levels, and the
quantizer still follows a row's last bin after 5 cycles (interface, "Registers"). The
layout is taken from the closing run at commit 17b330b: ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` (run record "Release
1.6, 1 GHz speed grade"). Release 1.5 stays buildable at 732055b, 1.4 with ECO 2 at
24805db and the 1.4 base at a6118fd.

What changed:

* Constraints. Each mode's SDC takes the core period and the ``clk`` port budgets from
  ``SPEED_GRADE`` (800 or 1000); the 800 MHz values are release 1.5's. At 1 GHz the
  crossing and reset bounds are 1.0 ns and the scan ports in ``func`` keep 500 ps.
* RTL, each for a class of the run record "1 GHz speed grade": the coder's low window
  adds only its 9 bits and sums the bits above a stage later; the coder reads each
  item's context through a next-item register, two items ahead of its bin, with the LPS
  ranges looked up in the next cycle and forwarding at both steps; the LPS flag and the
  state after each bin are set as the item loads; the binarizer, group former, record
  decoder and store take their long select and carry chains apart; the output FIFO
  registers full and valid; the quantizer queue lets ``qp_ready`` select last.
  ``REVISION`` is 0x06, and the testbench's ``EXPECTED_REVISION`` with it.
* Flow. The layout is built and repaired at 1.0 ns. Each SRAM's clock gate joins the
  tree one buffer above its nearest leaf (DR-50). The views give an SDC and a Liberty
  view for each grade, and ``make signoff`` signs off both configurations.
* Cases. ``drain_stop``, ``target_power`` and ``sink_hold_stall`` join the extra bench and
  CI. The last one found a carry lost under backpressure in a first version of the bit
  output, which was taken back.

Verdict
~~~~~~~

Both grades are signed off on the layout of the closing run at commit f921826, ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` (run record
"Release 1.6, 1 GHz speed grade", section "Both grades signed off")::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All project steps passed at both grades (clock trees, SLVT share, straps, scan shift,
reset, the extra bench's 28 runs on the routed netlist from X at each grade's period,
views read back, spare cells). The release bars on the same layout::

    signoff run signoff/sbec.toml --release      SIGNOFF PASS sbec: 29 passed, record 17 of 17 (11 min 54 s)
    signoff run signoff/sbec_1g.toml --release   SIGNOFF PASS sbec_1g: 29 passed, record 17 of 17 (11 min 46 s)

The first landing of release 1.6 (closing run at 17b330b) signed off the 800 MHz grade
only. Its testbench timed the crossing runs for 8 ``clk`` cycles in a ``pclk`` cycle, so
``irq_clear`` failed at 1.0 ns and coverage and mutants were not judged there. The bench
now follows the clock ratio, the 1 GHz grade's drifting runs use a 10.030 ns ``pclk``
(DR-57), and the case ``sink_hold_stall_engines`` catches mutant 102. The layout, its
netlist and every figure below are the same as at 17b330b.

=================================  ===================  ===================  ===================
figure                             1.6 at 800 MHz       1.6 at 1 GHz         release 1.5
=================================  ===================  ===================  ===================
``ID[7:0]``                        0x06                 0x06                 0x05
cells at synthesis                 53,175               same                 51,709
placed cells, utilization          64,460, 65.2%        same                 60,619, 63.3%
setup slack at SS / FF             +222.5 / +418.2 ps   +31.6 / +185.0 ps    +125.6 / +419.8 ps
hold slack at SS / FF              +33.5 / +12.0 ps     same                 +35.0 / +11.2 ps
hold at the ports (FF)             +40.4 ps             same                 +19.9 ps
shift setup at SS                  +517.2 ps            +267.2 ps            +393.9 ps
routed wire, vias                  335,340 um, 594,252  same                 340,526 um, 592,525
power on the workload at TT        30.03 mW (estimate)  37.22 mW (estimate)  29.83 mW (estimate)
drop VDD / VSS                     1.42% / 1.39%        1.77% / 1.73%        1.41% / 1.42%
``clk`` insertion / skew at SS     254.1 / 41.8 ps      same tree            262.2 / 44.0 ps
SLVT share                         8.4%                 same                 3.6%
spares, worst distance             724, 15.9 um         same                 724, 16.0 um
views, worst optimistic port       +3.4 / +7.3 ps       +3.4 / +7.3 ps       +3.0 / +7.7 ps
=================================  ===================  ===================  ===================

Open items
~~~~~~~~~~

* The bench does not check which slice's re-encode the requantizer serves first, and
  rows of two slices that end in one cycle are not reached (DR-43).
* ``a_qp_latency`` checks only the 8-cycle bound; the 5-cycle figure and 4 + k rest on a
  port trace of three runs.
* A copy of the RTL with one flop in the event acknowledge's synchronizer passes the
  crossing runs at both grades; ``make sim-bad`` lists it as a miss.
* A derivative with two engines needs cases with at most two slices.
* Scan capture patterns were not made (DR-26).
* Near-coincident clock edges and missed synchronizer edges are not simulated.
* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* The ECO map shares no terms between cones.

Release 1.5, revision 0x05
--------------------------

Release 1.5 is a new base. Each engine is placed over its own SRAM pair by a floorplan
region, the three ``SIG`` contexts that no bin can select lose their flops, the RTL
assertions wait for their domain's first reset, and ``ID[7:0]`` reads 0x05. No register,
port or interrupt behaviour changes, so a part that reads 0x05 behaves as release 1.4
with ECO 2 (integration notes, "Spare cells and metal changes"). The layout is taken from
the closing run at commit 4e3531f: ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone with an empty ``build/`` (run record "Release 1.5"). Release 1.4 with ECO 2 stays
buildable at commit 24805db, the 1.4 base at a6118fd and release 1.3 at d1fd726.

What changed:

* Placement. ``flow/floorplan.py`` derives a region for each engine, the column over its
  pair from the SRAM row to the north edge, and a square for the merge at the middle of
  the ``bs_`` pins. The global placer keeps each unit in its region and every other cell
  out of them, and the regions end before the spares go in. The placement density is 0.80
  and the setup repair margin 60 ps. The shift of each engine between two spreads is
  gone. ``make check-floorplan`` requires 90% of each engine's cells in its region; the
  closing layout has 100.0%, 99.8% and 99.5%, and every context file lies in its column.
* RTL. Contexts 3, 4 and 7 keep their numbers but hold no state or checkpoint, 42 flops
  fewer in each engine (specification, "Contexts" and "Limits of this design"), and
  ``a_context_read`` and ``a_context_written`` hold that they are never named. The
  assertions of the engines, the APB bank and the core's crossing side are disabled until
  their domain's reset has been high for two edges, so random start values no longer fire
  them. ``REVISION`` is 0x05, and the testbench's ``EXPECTED_REVISION`` with it.
* Cases. ``reencode_queued``, ``reencode_queued_flowing``, ``reencode_queued_rq_hold`` and
  ``reencode_queued_three`` queue two or three re-encodes at the requantizer (DR-43). They
  are in the extra bench and CI.
* ECO 2's patches and configuration belong to release 1.4 and left main. The ECO stage
  takes the next metal change of 1.5 by name, and every spare of the release is free.

Verdict
~~~~~~~

Sign-off of the closing run::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 9 project steps passed (sign-off, clock trees, SLVT share, straps, scan shift, reset,
the extra bench on the routed netlist from X with 24 runs, views read back, spare cells).
The release bars on the same layout, ``signoff run signoff/sbec.toml --release``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. Release 1.5 against the 1.4 base (closing runs at 4e3531f
and 647b029):

=================================  ===============================  ===============================
figure                             release 1.5                      release 1.4
=================================  ===============================  ===============================
``ID[7:0]``                        0x05                             0x03 (0x04 with ECO 2)
cells at synthesis                 51,709                           51,575
placed cells, utilization          60,619, 63.3%                    61,785, 63.8%
setup slack at SS / FF             +125.6 / +419.8 ps               +108.1 / +394.5 ps
hold slack at SS / FF              +35.0 / +11.2 ps                 +33.8 / +10.7 ps
hold at the ports (FF)             +19.9 ps                         +19.9 ps
shift setup at SS                  +393.9 ps                        +244.0 ps
routed wire, vias                  340,526 um, 592,525              357,916 um, 591,661
power on the workload at TT        29.83 mW (estimate)              29.69 mW (estimate)
drop VDD / VSS                     1.41% / 1.42%                    1.48% / 1.41%
``clk`` insertion / skew at SS     262.2 / 44.0 ps                  264.4 / 41.9 ps
spares, worst distance             724, 16.0 um                     728, 16.2 um
views, worst optimistic port       +3.0 ps (setup), +7.7 ps (hold)  +3.2 ps (setup), +6.9 ps (hold)
=================================  ===============================  ===============================

The routed wire is under release 1.1's 344,436 um. Vias, power, the ``VSS`` drop, the
tree skew and the views' hold at ``scan_in[0]`` are a little worse, each within its limit
(run record "Release 1.5").

Open items
~~~~~~~~~~

* The bench does not check which slice's re-encode the requantizer serves first, and
  rows of two slices that end in one cycle are not reached (DR-43).
* Scan capture patterns were not made (DR-26).
* Near-coincident clock edges and missed synchronizer edges are not simulated.
* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* The ECO map shares no terms between cones.

Release 1.4, revision 0x04
--------------------------

Revision 0x04 is release 1.4 with ECO 2, a metal-only change on release 1.4's routed
database that sets ``ID[7:0]`` to 0x04. It changes nothing else in the block, so a part
that reads 0x04 behaves exactly as the release 1.4 base, and software tells 1.4 from 1.3
by ``ID`` (integration notes, "Spare cells and metal changes"). Both layouts are taken
from the closing run at commit 647b029: ``make signoff ECO_NAME=eco2
SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` (run record "ECO 2").
The release 1.4 base stays buildable at commit a6118fd, and release 1.3 at d1fd726.

What changed:

* ``eco/eco2_rtl.patch`` sets the revision to 0x04. The map moves the loads of three
  revision bits onto ties of the other level: bits 0 and 2 swap their ties and bit 1
  shares bit 2's freed tie. No cell is added, removed, moved or resized, no spare is taken,
  and the three rerouted nets stay on M1 to M4 and V1 to V3.
* The testbench, fixed at release 1.3's content until now, was mended and is held at this
  content again. It takes a re-encode verdict's two signs in either order (DR-38), checks
  ``ID`` against the revision of the build under test (0x03 for the base, 0x04 from
  ``eco/eco2_tests.patch``), counts order errors by the specification's rules (DR-37,
  DR-39, DR-40), and starts the netlist runs from X. The ``SNAP_ERR_COUNT`` miss of short
  first rows was the bench's (DR-37); the block is right.
* The interface now says that a re-encoded payload's earlier words can leave before the
  row's first ``rq_`` beat while ``rq_ready`` is low, and that its last word follows the
  row's last ``rq_`` beat (DR-41).
* New cases: ``boundary_reencode`` (no longer in ``signoff/pending``),
  ``snap_err_one_beat``, ``snap_err_two_beats``, ``order_flags``, ``order_long_row`` and
  ``reencode_rq_hold``, all in the extra bench of both configurations and in CI.
* The extra bench runs on each routed netlist in four states from X in about a minute,
  so ``make signoff`` now runs it on both layouts.

Verdict
~~~~~~~

Sign-off of the closing run, release and ECO::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 9 project steps passed on both layouts (sign-off, clock trees, SLVT share, straps,
scan shift, reset, the extra bench on the routed netlist, views read back, spare cells).
The release bars on the ECO layout, ``signoff run signoff/sbec_eco2.toml --release``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty. ECO 2 against the 1.4 base (run record "ECO 2"):

=================================  ===============================  ===============================
figure                             release 1.4 base                 ECO 2
=================================  ===============================  ===============================
``ID[7:0]``                        0x03                             0x04
setup slack at SS / FF             +108.1 / +394.5 ps               +108.1 / +394.5 ps
hold slack at SS / FF              +33.8 / +10.7 ps                 +33.8 / +10.7 ps
hold at the ports (FF)             +19.9 ps                         +19.9 ps
routed wire, vias                  357,916 um, 591,661              357,924 um, 591,663
power on the workload at TT        29.69 mW (estimate)              29.69 mW (estimate)
spare cells left                   728                              728
views, worst optimistic port       +3.2 ps (setup), +6.9 ps (hold)  +3.2 ps (setup), +6.9 ps (hold)
cells changed                      (none)                           none; 3 nets on M1 to M4
=================================  ===============================  ===============================

Open items
~~~~~~~~~~

* Two queued re-encode verdicts of different slices are not run (DR-43).
* Two RTL assertions fire from random register values before any reset; the RTL is not
  changed under a metal change.
* Scan capture patterns were not made (DR-26).
* Near-coincident clock edges and missed synchronizer edges are not simulated.
* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* Engine 1's context file sits west of its SRAM pair, three ``SIG`` contexts are never
  selected, and the ECO map shares no terms between cones.

Release 1.4, revision field 0x03
--------------------------------

Release 1.4 hands ``sbec`` to chip integration with the engine stop of DR-31 mended and
each SRAM's clock gated by its own access. It is taken from the closing run at commit
56c8273: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty
``build/`` (run record "Release 1.4"). The views and the database below are that run's.
Release 1.3 stays buildable at commit d1fd726.

``ID[7:0]`` reads 0x03, as on release 1.3, where 0x04 is due. The testbench is fixed at
release 1.3's content and requires 0x03 in every run, so the ties keep that value until
the testbench accepts 0x04 (``signoff/pending``, row ``revision_id``). Software cannot
tell 1.4 from 1.3 by ``ID``; the registers and the interrupt behave alike on both.

What changed against release 1.3:

* The engine owns the row boundary: its group former reads the row descriptor only while
  the engine codes that row, so the next row's zero groups can no longer fill the bit tail
  while the last word waits on a held sink (DR-31). Assertion ``a_bin_in_pass`` holds it
  in every run, and fires on the 1.3 RTL in ``sink_hold_long``.
* Cases at the frame boundary with the sink held (each engine's last word, rows of zeros
  and of one beat after a ``BEATS`` change, a re-encode of the row before, several settings
  in one commit) found two more faults of 1.3, both mended: an all-zero short row whose
  descriptor equalled the row before's never opened (DR-35), and a slice that switched to
  a new geometry early lost its history at every later frame end (DR-36).
* Each SRAM's clock is gated by its chip enable through the clock-gate wrapper, an
  ``ICGx4`` in the layout (DR-33). In scan shift the gates are open; in capture they
  follow the loaded enables, so capture patterns must treat the macros' outputs as
  unknown (integration notes, "Scan").
* The intake's level and record registers and the store bus's column fields load only
  with a beat or a command, and are clock-gated by synthesis.
* Control mutant 105, which no run can catch once the stop is mended, is proved to change
  no output.

Verdict
~~~~~~~

Sign-off of the closing run::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 8 project steps passed (sign-off, clock trees, SLVT share, straps, scan shift,
reset, views read back, spare cells). The release bars, ``signoff run
signoff/sbec.toml --release`` on the same layout::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds two project rows, ``revision_id`` (above) and
``boundary_reencode``, a case that the fixed testbench misreads when the ``rq_`` beats
leave before the discarded word's ``tuser[0]``; sign-off judges no check under either.

Targets of release 1.4 that moved against 1.3 (run record "Release 1.4"):

=================================  ===============================  ===============================
target                             release 1.4                      release 1.3
=================================  ===============================  ===============================
setup slack at SS                  +108.1 ps                        +130.7 ps
hold slack at FF                   +10.7 ps; ports +19.9 ps         +12.5 ps; ports +15.3 ps
scan shift at SS                   +244.0 ps                        +315.8 ps
cells at synthesis                 51,575 and 728 spare cells       51,803 and 730 spare cells
bin rate                           945 per mille                    945 per mille
static drop VDD / VSS              1.48% / 1.41%                    2.30% / 1.85%
clock tree skew / insertion (SS)   41.9 / 264.4 ps                  41.9 / 279.1 ps
power on the workload at TT        29.69 mW (estimate)              45.16 mW (estimate)
clock power (tree, gates, flop     6.43 mW                          21.89 mW
and SRAM clock pins)
SRAM clock share                   0.6% to 5.8% of cycles           every cycle
routed wire                        357,916 um                       355,524 um
views, worst optimistic port       +3.2 ps (setup), +6.9 ps (hold)  +2.8 ps (setup), +5.8 ps (hold)
control mutants (design's bench)   18 of 20; 101 and 105 proved     18 of 20; 19 with ``sink_hold``
=================================  ===============================  ===============================

The power splits into logic 2.94 mW, clock tree and gates 4.40 mW, the SRAMs' typical
views 1.35 mW and the specification's SRAM budget 21.00 mW (integration notes, "Power and
bump alignment").

Open items
~~~~~~~~~~

* ``ID[7:0]`` reads 0x03 (above).
* ``boundary_reencode`` fails on the fixed testbench (above).
* A case whose first row has one or two beats reads ``SNAP_ERR_COUNT`` 0 where the bench
  expects 1, on 1.3 and 1.4; the cause was not found.
* Scan capture patterns were not made (DR-26); the integration notes list what they must
  mask, the SRAM read registers now among them.
* Near-coincident clock edges and missed synchronizer edges are not simulated.
* The extra bench (interrupt, snapshot, sink-hold and boundary runs) passed on the routed
  netlist in two states from zero (``make netlist-extra``, 42 min, verification plan,
  "Extra bench on the routed netlist"); it is not in CI or ``make signoff``, and a start
  from unknown or random values cannot serve with the fixed bench.
* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* Engine 1's context file sits west of its SRAM pair.
* Three ``SIG`` contexts are never selected, and a source that sends a slice's next row
  before its quantizer stalls every slice until the verdict (specification, Limits of
  this design).


Release 1.3, revision 0x03
--------------------------

Release 1.3 hands ``sbec`` to chip integration with ECO 1 folded into its RTL, the spare
pool whole again, and ``rst_n`` back at 8 ``clk`` cycles. ``ID[7:0]`` reads 0x03. It is
taken from the closing run at commit 706386d: ``make signoff SIGNOFF_ARGS=--record``
from a clean clone with an empty ``build/`` (run record "Release 1.3, revision 0x03").
The views and the database below are that run's. Release 1.2 and its metal revision
0x02 stay buildable at commit e4edcf1.

What changed against release 1.2:

* ``IRQ_STATUS`` is held on the APB side alone, events cross as sets by a four-phase
  handshake, and a write of 1 clears, as in revision 0x02 (interface, "Interrupt,
  revision 0x03").
* The core's side of the event and snapshot handshakes is cleared by the APB reset, not
  by ``rst_n``. A core reset therefore loses or repeats no set and no snapshot that the
  core has sent, ``rst_n`` needs 8 ``clk`` cycles in every revision but 0x02, and
  ``clk`` must run while ``presetn`` is low (integration notes, "Clocks and resets").
* A review of these changes found DR-28 to DR-30. DR-28, a snapshot word that a core
  reset could change while the APB side took it, is fixed in the RTL; DR-29 and DR-30
  are fixed in the documents.
* The bench checks the event and snapshot crossings edge by edge against models written
  from the specification, with all four events, both resets at their minimums across
  whole handshakes, the DR-20 reset race (which loses sets on revision 0x02 at ``rst_n``
  of 8 to 10 cycles and none on 0x03), and a drifting ``pclk``.
* Control mutant 101 is proved unreachable, and 105 is caught by the new case
  ``sink_hold``. Settling 105 showed an engine hang on legal inputs (DR-31), which stays
  open.
* The ECO stage takes the next metal change by name, and the integration notes list the
  registers that capture patterns must mask.

Software tells the revisions apart by ``ID[7:0]``. 0x02 and 0x03 behave alike at the
registers; 0x01 needs a ``SNAP`` after a write of 1 to clear an event the core still holds.

Verdict
~~~~~~~

Sign-off of the closing run::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 8 project steps passed (sign-off, clock trees, SLVT share, straps, scan shift,
reset, views read back, spare cells). The release bars, ``signoff run
signoff/sbec.toml --release`` on the same layout::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds one project row, the engine hang of DR-31 (below); sign-off
judges no check under it. A first closing attempt at commit 10c7024 failed the
gate-level runs on a check new in the bench, fixed before the closing run.

Targets of release 1.3 that moved against 1.2 (run record "Release 1.3, revision 0x03"):

=================================  ===============================  ===============================
target                             release 1.3                      release 1.2
=================================  ===============================  ===============================
``rst_n`` minimum                  8 ``clk`` cycles                 8 (0x02: 32)
setup slack at SS                  +130.7 ps                        +68.3 ps
hold slack at FF                   +12.5 ps; ports +15.3 ps         +12.1 ps; ports +15.7 ps
scan shift at SS                   +315.8 ps                        +262.5 ps
cells at synthesis                 51,803 and 730 spare cells       51,858 and 728 spare cells
static drop VDD / VSS              2.30% / 1.85%                    2.30% / 1.83%
clock tree skew / insertion (SS)   41.9 / 279.1 ps                  42.2 / 269.1 ps
power on the workload at TT        45.16 mW (estimate)              45.12 mW (estimate)
routed wire                        355,524 um                       358,433 um
views, worst optimistic port       +2.8 ps (setup), +5.8 ps (hold)  +3.9 ps (setup), +7.4 ps (hold)
control mutants (design's bench)   18 of 20; 19 with ``sink_hold``  18 of 20
=================================  ===============================  ===============================

The power splits into logic 3.43 mW, clock 4.74 mW, the SRAMs' typical views 15.99 mW and
the specification's SRAM budget 21.00 mW (integration notes, "Power and bump
alignment").

Open items
~~~~~~~~~~

* The engine hang of DR-31: with the stream sink held while an engine waits to push a
  row's last word, ``BEATS`` raised at the frame boundary and the next row opening with
  zero beats, the slice stops. ``sink_hold_long`` shows it and stands in
  ``signoff/pending``. The RTL of 1.3 is not changed for it.
* Scan capture patterns were not made (DR-26); the integration notes list what they must
  mask.
* Near-coincident clock edges and missed synchronizer edges are not simulated; the
  drifting ``pclk`` runs cover every phase to 10 ps.
* The interrupt and snapshot runs are not run on netlists.
* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* Engine 1's context file sits west of its SRAM pair, and routed wire stays about 3%
  above release 1.1.
* Three ``SIG`` contexts are never selected, and a source that sends a slice's next row
  before its quantizer stalls every slice until the verdict (specification, Limits of
  this design).


Release 1.2, and its metal revision 0x02
----------------------------------------

Release 1.2 hands ``sbec`` to chip integration with spare cells for metal-only changes
and a revision field that a metal change can set; its metal revision 0x02 (ECO 1) makes
a write of 1 to ``IRQ_STATUS`` clear the bit and reads 0x02 in ``ID[7:0]``. Both are
taken from the closing run at commit 1bf090f: ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone with an empty ``build/``, which rebuilt release 1.2 and signed it off with
every project check passing, then made ECO 1 on 1.2's routed database and signed that
off with every project check passing (run record "Closing runs, release 1.2 and ECO 1").
The views and the databases below are that run's. Release 1.1 stays buildable at its
commit 18d2bf3.

What changed against release 1.1:

* ``ID[7:0]`` comes from eight tie cells behind a kept wrapper; release 1.2 reads 0x01,
  as 1.1 did.
* 48 groups of spare cells (728 cells, 94.6 um2, 0.40% of the core), every logic cell
  within 18 um of each kind, with eight ``pclk`` spare flops beside the APB bank
  (specification, "Spare cells"; integration notes, "Spare cells and metal changes").
* Placement holds each engine over its own SRAM pair by a shift between two spreads,
  after the revision field's netlist change let engines 1 and 2 swap pairs.
* The views' parasitics are extracted on the kit's whole metal stack, as sign-off
  extracts; with the stack cut at M7 they read 1 to 4% less capacitance.
* Revision 0x02 (ECO 1): ``IRQ_STATUS`` lives on the APB side alone, events cross as
  sets by a four-phase handshake, and a write of 1 clears (interface, "Interrupt,
  revision 0x02"). ``rst_n`` must last 32 ``clk`` cycles in that revision. The change
  uses 107 spare cells and one freed flop in 13 groups of the north-west, adds, removes,
  moves and resizes no cell, and routes 187 nets again.

Software tells the revisions apart by ``ID[7:0]``: 0x01 needs a ``SNAP`` after a write
of 1 to clear an event the core still holds, 0x02 does not.

Verdict
~~~~~~~

Release 1.2, sign-off of the closing run::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 8 project steps passed (clock trees, SLVT share, straps, scan shift, reset, views
read back, spare cells). The release bars, ``signoff run signoff/sbec.toml --release`` on
the same layout::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Metal revision 0x02 (ECO 1), sign-off of the same run on its own configuration::

    SIGNOFF PASS sbec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 7 project steps passed on it (clock trees, SLVT share, straps, scan shift, reset with
a 32-cycle ``rst_n``, views read back). The release bars, ``signoff run
signoff/sbec_eco1.toml --release`` on the same layout::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first closing attempt at commit 88bbd98 failed the scan shift check and the views
read-back on the ECO layout; both causes are fixed (run record "ECO 1: IRQ_STATUS
cleared by a write of 1, on metal only").

Targets of release 1.2 that moved against 1.1 (the rest as in 1.1):

=================================  ===============================  ==========================
target                             release 1.2                      release 1.1
=================================  ===============================  ==========================
setup slack at SS                  +68.3 ps                         +70.1 ps
hold slack at FF                   +12.1 ps; ports +15.7 ps         +10.5 ps; ports +15.5 ps
scan shift at SS                   +262.5 ps                        +301.7 ps
cells at synthesis                 51,858 and 728 spare cells       51,781
static drop VDD / VSS              2.30% / 1.83%                    2.29% / 1.75%
clock tree skew / insertion (SS)   42.2 / 269.1 ps                  39.2 / 269.4 ps
power on the workload at TT        45.1 mW (estimate)               44.4 mW (estimate)
routed wire                        358,433 um                       344,436 um
views, worst optimistic port       +3.9 ps (setup), +7.4 ps (hold)  +8.1 ps
=================================  ===============================  ==========================

Revision 0x02 against release 1.2: routed wire 362,920 um (+1.3%), power 45.14 mW
(45.12), hold +12.1 ps, setup +68.3 ps, views within +3.5 ps (setup) and +7.6 ps (hold).
The new paths have +400.0 ps of setup at SS (``clk``) and +18.1 ps of hold at FF.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. What stays open or was not run:

* ECO 1's scan capture patterns were not made again (DR-26); only shift was simulated.
* The equivalence checker could not decide the ECO's edited netlist; sign-off's
  equivalence checks stand as its proof.
* The north-west groups are nearly used up by ECO 1 (no inverter, NAND2 or BUFx4 left in
  the four groups beside the APB bank), so a second change there will reach further.
* Near-coincident clock edges and missed synchronizer edges of the new crossing were not
  simulated.
* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs rest on their typical-only view and are estimates.
* Routed wire rose 4.1% against 1.1, most of it from the engines' new positions.
* Four mutants of 30 and two of 20 survive within the bars; the two control survivors
  (101 and 105) are not analysed.
* Engine 1's context file sits in the north-west, west of its SRAM pair.
* Three ``SIG`` contexts are never selected, and a source that sends a slice's next row
  before its quantizer stalls every slice until the verdict (specification, Limits of
  this design).


Release 1.1
-----------

Release 1.1 hands ``sbec`` to chip integration with the same RTL (frozen at commit
570678e), core and die as release 1.0, and a new SRAM row. It is taken from the
closing sign-off run at commit 18d2bf3: ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone with an empty ``build/``, which gave ``SIGNOFF PASS sbec: 28 passed`` and
passed every check of the project's own (run record "Closing run, release 1.1"). The
views and the database below are that run's.

What changed against release 1.0:

* Each engine's SRAM pair stands face to face under the engine's logic, packed against
  the east edge, and the controller's SRAM stands under the ``VSS`` bump column at
  x = 40 um, facing its logic. Every engine's cell mean lies over its own pair, and the
  floorplan check holds it there (run record "Macro placement by data flow"). The SRAM
  positions are in the integration notes.
* Every port has at least 15.5 ps of hold at FF in both modes (4.6 ps in 1.0).
* The views give the registers' mean clock arrival for each corner and take their
  parasitics as sign-off extracts them, so a top that clocks the model as the
  integration notes say reads every port within 10 ps of sign-off (worst +8.1 ps).

Verdict
~~~~~~~

Sign-off of the closing run::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars, ``signoff run signoff/sbec.toml --release`` on the same layout and
the recorded figures::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release bar failed.

Targets
~~~~~~~

=====================================  ==========================================  ==========================================  =========================
target                                 required                                    release 1.1                                 run
=====================================  ==========================================  ==========================================  =========================
core clock at SS, 0.63 V, 100 C        1.25 ns, 40 ps setup uncertainty, 5%        setup slack +70.1 ps                        sign-off slack
hold at SS and FF                      8 ps uncertainty                            +10.5 ps (FF, an SRAM input); ports         sign-off slack
                                                                                   +15.5 ps or more
APB clock                              10 ns, asynchronous                         met                                         sign-off slack
scan shift                             10 ns on both clocks                        met, worst +301.7 ps at SS                  sign-off slack
port budgets                           440 ps west, 625 ps east, 4.5 ns APB        met, port register skew 13.6 ps             sign-off sdc, clocks
cells                                  about 50,000                                51,781 at synthesis, 3 engines              sign-off size
SRAMs                                  7                                           7 ``fakeram_256x64``                        sign-off macros
outline                                1.5:1, 56%, die at most 25,405 um2          195.210 x 130.140 um, 25,404.6 um2,         sign-off goals,
                                                                                   56.0% at the floorplan                      ``make check-floorplan``
pins and SRAM row                      as the plan places them                     checked; each engine over its own pair      ``make check-floorplan``
SLVT share                             at most 32% of cells                        2.2%                                        ``make signoff``
M6 / M7 strap tracks                   at most 20% each                            19.6% / 17.9%                               ``make signoff``
layers                                 signals M2 to M7, nothing above M7          no shape above M7                           sign-off routing,
                                                                                                                               ``make signoff``
static IR drop                         3% per rail                                 VDD 2.29%, VSS 1.75%, estimate              sign-off ir
DRC, LVS, routing                      clean                                       clean, DRC on the sampled windows           sign-off drc, lvs, routing
clock trees                            within 5% skew, bounded insertion           skew 39.2 ps, insertion 269.4 ps (SS)       ``make check-clocks``
scan                                   16 chains, none across domains              15 on ``clk``, 1 on ``pclk``, all shifted   ``make scan-sim``
reset                                  no control output unknown after reset       none                                        ``make reset-sim``
bin rate                               at least 900 per mille                      945                                         sign-off bench
quantizer latency                      at most 8 cycles after a row's last bin     held by an RTL assertion in every run       sign-off bench
power                                  3 mW an SRAM                                44.4 mW on the workload at TT, estimate     sign-off power
coverage                               90% lines and branches                      98.3% lines, 96.5% branches                 sign-off coverage
mutants                                26 of 30, 14 of 20 control                  26 of 30, 18 of 20                          sign-off mutants
views                                  read back as integration reads them         every port within 10 ps of sign-off         ``make views-check``
=====================================  ==========================================  ==========================================  =========================

Against release 1.0 the routed wire fell 1.0% (344,436 against 347,814 um), the power
0.04 mW (44.41 against 44.46 mW, estimates) and the drop on ``VSS`` 1.02% of the supply;
setup slack fell from +157.1 to +70.1 ps, at a logic path inside engine 0 (run record
"Closing run, release 1.1").

Open items
~~~~~~~~~~

``signoff/pending`` is empty. What stays open or was not run:

* DRC ran on sign-off's sample of the die's windows, as its rule is; the rest of the
  die was not checked.
* The SRAMs have a typical-only timing view, derated 10% by sign-off. Timing through
  them, their power and the static drop are estimates, and the views' arcs through the
  SRAMs are too.
* The engines' logic does not form columns. Each engine's mean lies 4 to 5 um inside
  its pair's edge, and each context file is placed where room is left.
* The views read the scan inputs up to 8.1 ps better than sign-off at SS. A top-level
  hold or setup fix on those ports should keep that margin.
* The bump pitch is an assumption. With the bump grid 36 um north of the fixed
  alignment the drop on ``VDD`` is 6.81%, over 3%, so the integration notes fix the
  origin against the bumps.
* Four mutants of 30 and two of 20 survive within the bars; the verification plan
  gives the reasons of four and leaves the two control survivors unanalysed.
* Three ``SIG`` contexts are never selected, and a source that sends a slice's next
  row before its quantizer stalls every slice until the verdict (specification,
  Limits of this design).

Clean rebuild
~~~~~~~~~~~~~

The closing run rebuilt every stage from an empty ``build/`` on 15 cores (6 threads
for the layout stages). Wall times, from the stage outputs' times and the run's own
log:

=========================================  ============
stage                                      wall time
=========================================  ============
technology without M8 and M9               2 s
synthesis                                  14 s
floorplan                                  2 s
power grid                                 1 s
placement with scan                        11 s
congestion estimate, clock trees, repair   29 s
routing                                    16 s
fill                                       5 s
GDS                                        7 s
views: extraction, three corners           46 s
sign-off command                           770 s
clock tree reports and check               228 s
SLVT share, straps                         10 s
scan shift and reset simulations           21 s
views read back                            14 s
whole ``make signoff``                     19 min 34 s
=========================================  ============

Release 1.0
-----------

Release 1.0 is commit d0911c3; its closing run was at commit 306e986. A checkout of
that commit builds and signs off on its own, with its own floorplan and views:
``git checkout d0911c3`` and ``make signoff`` in an empty ``build/``. Once release 1.1
was committed, a fresh clone at d0911c3 ran exactly that on this machine and gave the
1.0 figures again (``PASS  record  17 of 17``, ``SIGNOFF PASS sbec: 29 passed``), with
all 7 project steps passing, in 16 min 33 s. Its notes follow as they were written.

Release 1.0 hands ``sbec`` to chip integration. It is taken from the closing sign-off
run at commit 306e986: ``make signoff`` from a clean clone with an empty ``build/``,
which gave ``SIGNOFF PASS sbec: 28 passed`` and passed every check of the project's
own (run record "Closing run"). The views and the database below are that run's.

Verdict
~~~~~~~

Sign-off of the closing run::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars, ``signoff run signoff/sbec.toml --release`` on the same layout and
the recorded figures (report marked ``"release": true``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release bar failed.

Targets
~~~~~~~

=====================================  ==========================================  ==========================================  =========================
target                                 required                                    release 1.0                                 run
=====================================  ==========================================  ==========================================  =========================
core clock at SS, 0.63 V, 100 C        1.25 ns, 40 ps setup uncertainty, 5%        setup slack +157.1 ps                       sign-off slack
hold at SS and FF                      8 ps uncertainty                            +4.6 ps (FF, ``scan_in[0]``)                sign-off slack
APB clock                              10 ns, asynchronous                         met                                         sign-off slack
scan shift                             10 ns on both clocks                        met, worst +340.5 ps at SS                  sign-off slack
port budgets                           440 ps west, 625 ps east, 4.5 ns APB        met, port register skew 16.8 ps             sign-off sdc, clocks
cells                                  about 50,000                                51,781 at synthesis, 3 engines              sign-off size
SRAMs                                  7                                           7 ``fakeram_256x64``                        sign-off macros
outline                                1.5:1, 56%, die at most 25,405 um2          195.210 x 130.140 um, 25,404.6 um2,         sign-off goals,
                                                                                   56.0% at the floorplan                      ``make check-floorplan``
pins and SRAM row                      as the plan places them                     checked                                     ``make check-floorplan``
SLVT share                             at most 32% of cells                        3.9%                                        ``make signoff``
M6 / M7 strap tracks                   at most 20% each                            19.6% / 17.9%                               ``make signoff``
layers                                 signals M2 to M7, nothing above M7          no shape above M7                           sign-off routing,
                                                                                                                               ``make signoff``
static IR drop                         3% per rail                                 VDD 2.33%, VSS 2.77%, estimate              sign-off ir
DRC, LVS, routing                      clean                                       clean, DRC on the sampled windows           sign-off drc, lvs, routing
clock trees                            within 5% skew, bounded insertion           skew 47.1 ps, insertion 263.6 ps (SS)       ``make check-clocks``
scan                                   16 chains, none across domains              15 on ``clk``, 1 on ``pclk``, all shifted   ``make scan-sim``
reset                                  no control output unknown after reset       none                                        ``make reset-sim``
bin rate                               at least 900 per mille                      945                                         sign-off bench
quantizer latency                      at most 8 cycles after a row's last bin     held by an RTL assertion in every run       sign-off bench
power                                  3 mW an SRAM                                44.5 mW on the workload at TT, estimate     sign-off power
coverage                               90% lines and branches                      98.3% lines, 96.5% branches                 sign-off coverage
mutants                                26 of 30, 14 of 20 control                  26 of 30, 18 of 20                          sign-off mutants
views                                  read back as integration reads them         within tolerance at SS and FF               ``make views-check``
=====================================  ==========================================  ==========================================  =========================

Open items
~~~~~~~~~~

``signoff/pending`` is empty. What stays open or was not run:

* DRC ran on sign-off's sample of 56 of the die's 280 windows, as its rule is; the rest
  of the die was not checked.
* The SRAMs have a typical-only timing view, derated 10% by sign-off. Timing through
  them, their power and the static drop are estimates, and the views' arcs through the
  SRAMs are too.
* At the worst alignment of the assumed 50 um bump grid the drop is over 3%
  (6.65% on ``VDD``, 3.20% on ``VSS``). The integration notes fix the origin
  against the bumps; the bump pitch itself is an assumption.
* Four mutants of 30 and two of 20 survive within the bars; the verification plan
  gives the reasons of four and leaves the two control survivors unanalysed.
* The hold margin at the scan inputs is 4.6 ps above the 8 ps uncertainty, and a
  top-level reading of the views sees up to 33 ps more there than sign-off.
* Three ``SIG`` contexts are never selected, and a source that sends a slice's next
  row before its quantizer stalls every slice until the verdict (specification,
  Limits of this design).

Clean rebuild
~~~~~~~~~~~~~

The closing run rebuilt every stage from an empty ``build/`` on 15 cores (6 threads
for the layout stages). Wall times, from the stage outputs' times and the run's own
log:

=========================================  ============
stage                                      wall time
=========================================  ============
technology without M8 and M9               1 s
synthesis                                  14 s
floorplan                                  1 s
power grid                                 1 s
placement with scan                        12 s
clock trees and repair                     25 s
routing                                    20 s
fill                                       3 s
GDS                                        8 s
views, three corners                       20 s
sign-off command                           895 s
clock tree reports and check               275 s
SLVT share, straps                         12 s
scan shift and reset simulations           24 s
views read back                            17 s
whole ``make signoff``                     22 min 13 s
=========================================  ============


A second clean rebuild, from a fresh clone of the release notes' commit (d0911c3) with
an empty ``build/``, ran ``make signoff`` without recording. It gave the same figures,
with the record check comparing them against runs/signoff.csv, and every project check
passed, in 20 min 11 s::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51781 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10017 wire_length_um=3.4781e+05 power_mw=44.457 period_ns=1.25 setup_slack_ns=0.15712
      hold_slack_ns=0.004554 timed_endpoints=66856 exceptions=14 excepted_endpoints=1956 max_delays_ns=1.25
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed
