Integration notes
=================

``sbec`` is a flat hard block with one ``clk`` and one ``pclk`` domain, seven
``fakeram_256x64`` macros along its south edge and all signal and supply shapes on
M1 to M7. These notes give what the encoder core's integration needs beyond the
port list of "Storksbill-EC interface".

Outline and pins
----------------

The die is a 1.5:1 landscape rectangle of 195.210 x 130.140 um (25,404.6 um2), with
its origin at the south-west corner. The core, sized at RTL freeze for 56%
utilization, is 188.838 x 125.820 um at (1.728, 2.160) um; the margins are 2.16 um
north and south, 1.728 um west and 4.644 um east. The specification's floorplan
section derives these sizes.

* West edge, M4: ``lv_``, ``qp_`` and ``rq_``, ordered by bus bit. Reconstruction sits
  next to this edge, which its 440 ps budgets assume.
* East edge, M4: ``bs_``, between *y* = 46.2 and 127.0 um, above the SRAM row. The
  stream DMA sits across the core, with 625 ps budgets.
* North edge, M5: ``apb_`` to the west, ``clk``, ``rst_n``, ``pclk`` and ``presetn``
  near the middle, ``scan_`` to the east.
* South edge: no pins. The SRAM row lies flush with the core's south edge.

Every port budget counts from the mean clock arrival at the block's registers, so
the core's registers on the far side of each port must be clocked that much after the
block's clock pin (section "Reading the timing models").

Clocks and resets
-----------------

* ``clk``: 1.25 ns in the 800 MHz grade and 1.0 ns in the 1 GHz grade (release 1.6 on,
  one layout for both, see "Speed grades"). ``pclk``: 10 ns, asynchronous to ``clk``.
  No phase relation is assumed.
* ``rst_n`` and ``presetn`` may be asserted and released asynchronously; each passes a
  2-flop synchronizer inside the block. Their minimum lengths depend on the revision
  that ``ID[7:0]`` reads:

  ========  ==============================  ===================  ====================
  revision  build                           ``rst_n`` at least   ``presetn`` at least
  ========  ==============================  ===================  ====================
  0x01      releases 1.0 to 1.2             8 ``clk`` cycles     4 ``pclk`` cycles
  0x02      release 1.2 with ECO 1          32 ``clk`` cycles,   4 ``pclk`` cycles
                                            with ``pclk``
                                            running
  0x03      releases 1.3 and 1.4            8 ``clk`` cycles     4 ``pclk`` cycles
  0x04      release 1.4 with ECO 2          8 ``clk`` cycles     4 ``pclk`` cycles
  0x05      release 1.5                     8 ``clk`` cycles     4 ``pclk`` cycles
  0x06      release 1.6, both grades, and   8 ``clk`` cycles     4 ``pclk`` cycles
            the 2:1 layout of release 1.7
  0x07      release 1.8, every layout       8 ``clk`` cycles     4 ``pclk`` cycles
  ========  ==============================  ===================  ====================

  A chip that may carry either 0x02 or 0x03 silicon can hold ``rst_n`` for 32 cycles,
  which serves every revision.
* At power-on both resets must be asserted, with both clocks running. In revision 0x03
  the core's side of the snapshot and event crossings is cleared by ``presetn``, so
  ``rst_n`` alone does not initialize it, and ``clk`` must run while ``presetn`` is low.
* The resets are independent. After ``rst_n`` alone the block fetches the committed
  settings itself and sends the first quantizer of every active slice on ``qp_``;
  reconstruction must wait for it before sending the first row.
* ``pclk`` may stop while ``presetn`` is high. The core keeps coding, and settings
  transfers, events and snapshots complete once ``pclk`` runs again. After ``rst_n``
  the core takes no beat until its settings have arrived, which needs ``pclk``.

Programming sequence
--------------------

After both resets the core takes the reset values as its first set, at once. A set
committed later waits for frame ends. Each slice takes it at its own frame boundary,
and ``SLICES``, ``ROW_TIME``, ``DRAIN`` and ``MARK`` follow once every active slice has
ended a frame.

#. To start on other settings, wait for ``STATUS.BUSY`` low, write the settings
   registers and ``CTRL.COMMIT``, and wait for ``BUSY`` low again. Then reset the core
   alone with ``rst_n``. The core fetches the committed copy and takes it at once.
#. To change settings later, write the settings registers, then ``CTRL.COMMIT``.
#. Poll ``STATUS.BUSY`` until it is low before the next commit; a commit while it is
   high is refused with ``apb_pslverr``.
#. ``BUSY`` low after a commit shows that the core has captured the set. The set
   applies to a slice from the slice's first frame end judged after the capture, so for
   a frame that ends near the commit the next frame's set depends on timing. Where
   reconstruction must know it, it holds back each slice's last row of a frame (at least
   its ``row_end`` beat) and waits for the ``qp_`` results of the last rows already sent
   before software commits. Once ``BUSY`` is low it sends the held rows, and each slice
   takes the set from the frame after its next last row. Software commits again only
   after every active slice has ended a frame since ``BUSY`` fell, because the core
   captures no further set before this one has taken effect, so ``BUSY`` would stay
   high over the held rows. A frame that ends early
   ends at its ``frame_first`` row, which is still coded on the old set (specification,
   "Rate controller").
#. A change of ``ROWS``, ``BEATS`` or ``SLICES`` discards the rate-control history, so
   the first frames after it are coded at the slice quantizers.
#. Write ``CTRL.SNAP`` and poll ``STATUS.SNAP_BUSY`` to read the counters.

Speed grades
------------

From release 1.6 one layout is sold in two bins. Both read ``ID[7:0]`` 0x06 and differ
only in the core clock at which the part is tested and used:

=====  ===========  ======================================  ==============================
grade  ``clk``      sign-off                                views
=====  ===========  ======================================  ==============================
800    1.25 ns      ``signoff/sbec.toml``, the              ``sbec_<corner>.lib``,
                    specification's limits                  ``sbec_func.sdc``,
                                                            ``sbec_shift.sdc``
1000   1.0 ns       ``signoff/sbec_1g.toml``, the 1 GHz     ``sbec_1g_<corner>.lib``,
                    grade's limits                          ``sbec_1g_func.sdc``,
                                                            ``sbec_1g_shift.sdc``
=====  ===========  ======================================  ==============================

* The port budgets are the same in time at both grades (440 ps west, 625 ps east,
  4.5 ns APB), so the neighbours need no faster logic for the faster bin. The scan ports
  keep half a core period in functional mode (625 ps and 500 ps).
* ``pclk`` stays at 10 ns and scan shift at 10 ns. Crossings and resets are bounded by one
  core period of the grade.
* The 1 GHz part draws more: each SRAM's budget is 3.75 mW at full load (3 mW at 800 MHz,
  the same energy a cycle), and the logic's dynamic power scales with the clock. The
  figures of each grade are in "Power and bump alignment".
* The minimum reset lengths count ``clk`` cycles, so ``rst_n`` at least 8 cycles is 8 ns
  at the 1 GHz grade.

2:1 derivative (release 1.7)
----------------------------

Release 1.7 lays the same RTL out a second time, as ``sbec_wide``, for slots of 2:1
landscape shape. It reads ``ID[7:0]`` 0x06 like release 1.6 and is sold at 800 MHz only,
with the 800 MHz grade's clocks, port budgets, reset lengths and SRAM budget. The cell
is named ``sbec`` in both layouts, since the module is ``sbec``, so a chip takes one
layout or the other. The 1.5:1 part stays as released. The specification's section
"Derivative outline (release 1.7)" derives the sizes below.

Outline. The die is 225.18 x 112.59 um (25,353.0 um2), with its origin at the south-west
corner. The core is 221.724 x 108.270 um at (1.728, 2.160) um, so the margins are 2.16
um north and south and 1.728 um west and east. The bump grid keeps the same offsets from
the block's origin as on the 1.5:1 part (see "Power and bump alignment"). ``VDD`` bumps
fall at (15 + 50 *i*, 12 + 50 *j*) um and ``VSS`` bumps at (40 + 50 *i*, 37 + 50 *j*)
um, so the rows at *y* = 12 and 37 um lie over the SRAM row. The third ``VDD`` row (*y*
= 112 um) falls in the die's north margin, outside the core, and feeds nothing.

SRAMs. The seven ``fakeram_256x64`` stand in one row on the core's south edge, from *y*
= 2.16 to 44.16 um, in the released order and orientations. The engine pairs are spread
to the engine columns. Positions are of the lower left corner in block coordinates:

===================================  ===========  ===========
SRAM                                 x (um)       orientation
===================================  ===========  ===========
``u_rc.u_ram.u_macro``               31.644       R0
``g_eng[0].u_eng.u_store.u_ram_lo``  59.022       MY
``g_eng[0].u_eng.u_store.u_ram_hi``  85.752       R0
``g_eng[1].u_eng.u_store.u_ram_lo``  116.964      MY
``g_eng[1].u_eng.u_store.u_ram_hi``  143.694      R0
``g_eng[2].u_eng.u_store.u_ram_lo``  178.902      MY
``g_eng[2].u_eng.u_store.u_ram_hi``  205.632      R0
===================================  ===========  ===========

Pins. The pins keep their edges and layers and are ordered by bus bit. The APB pins
stand over the west strip, where the APB bank is placed, so they end about 49 um further
west than the released span's share of this core would put them:

=====  =====  ===============================================  ========================
edge   layer  ports                                            span (um)
=====  =====  ===============================================  ========================
west   M4     ``lv_``, ``qp_`` and ``rq_`` (211 pins)          *y* = 46.188 to 109.452
east   M4     ``bs_`` (79 pins)                                *y* = 46.188 to 109.452
north  M5     ``apb_`` (82 pins)                               *x* = 8.380 to 54.942
north  M5     ``clk``, ``rst_n``, ``pclk`` and ``presetn``     *x* = 108.156 to 117.024
north  M5     ``scan_`` (33 pins)                              *x* = 121.459 to 179.107
=====  =====  ===============================================  ========================

Views. ``make views LEVEL=sbec_wide`` writes the derivative's views into
``build/sbec_wide/views``, for 800 MHz only. The layout, abstract, netlist and
parasitics keep the names of the module (``sbec.gds``, ``sbec.lef``, ``sbec.v`` and
``sbec.spef``). The timing models and constraints carry ``sbec_wide``:
``sbec_wide_slow.lib``, ``sbec_wide_typical.lib`` and ``sbec_wide_fast.lib`` at SS, TT
and FF, each with its ``_reference.tsv``, the constraints ``sbec_wide_func.sdc`` and
``sbec_wide_shift.sdc``, and the timed SDC ``sbec_wide.sdc``. They are made and read as
in "Hand-off views". The sign-off configuration is ``signoff/sbec_wide.toml``, with the
limits of ``sbec`` and the die-area goal.

Power. The grid has the layers, structure and M7 straps of the 1.5:1 part, with its 11
M6 straps of each net a bump pitch over the SRAM row, ``VDD``'s 0.544 um M6 straps and
``VSS``'s 0.288 um ones north of it, and feed points on M7 where a bump stands
over one of its own net's straps inside the core: 10 on ``VDD`` and 8 on ``VSS``,
against 12 and 8 on the 1.5:1 part. The derivative's power and static drop come from its
own sign-off run, at the fixed alignment and, for information, with the bump grid moved
36 um north, 25 um east, and both. They are recorded in the run record "Release 1.8,
revision 0x07".

Power and bump alignment
------------------------

The supply nets are ``VDD`` and ``VSS``. The grid has M1 rails, M5 straps, M6
horizontal and M7 vertical straps (each under 20% of its layer's tracks), and feed
points on M7.

The hand-off sheet does not give the chip's bump pitch. We assume 50 um for each
rail, with the ``VSS`` array offset from the ``VDD`` array by half a pitch in both
axes. The static drop then depends on where the bumps fall against the SRAM row, so
the block's origin is fixed against the bump grid: the chip's ``VDD`` bumps must fall
at block coordinates (15 + 50 *i*, 12 + 50 *j*) um and its ``VSS`` bumps at
(40 + 50 *i*, 37 + 50 *j*) um. The first rows of both rails (*y* = 12 and 37 um) then
lie over the SRAM row, which spans *y* = 2.2 to 44.2 um. Sign-off feeds the grid at
these points; the drop at the worst alignment is reported in runs/ for information.

The block holds its static drop against these feed points to the specification's 3%
of the supply on each rail. In the release 1.8 closing run the drop is 1.49% on ``VDD``
and 1.61% on ``VSS`` at 800 MHz, and 1.85% and 2.00% at 1 GHz with that grade's workload
power and 3.75 mW an SRAM, so the margin to 3% is at least 1.00% of the supply at either
grade. With the bump grid moved 36 um north it is 3.71% on ``VDD`` and 1.71% on ``VSS``,
and moved 25 um east 1.37% and 1.77%, for information. Release 1.7, with a denser grid
that took more than its share of tracks, dropped 1.42% and 1.39%, and release 1.5 1.41% and 1.42%. Release 1.4 dropped 1.48% and 1.41%, and release 1.3 2.30%
and 1.85%, before the SRAMs' clocks were gated. In release 1.1 (run record "Closing run, release 1.1") the drop was 2.29% and
1.75%, and with the bump grid moved 36 um north it was 6.81% on ``VDD`` and 2.12% on
``VSS``, over the limit on ``VDD``, which is why the origin is fixed. Moved 25 um east it
was 1.79% and 2.27%. Both are for information.
The chip's own drop up to the bumps comes on top of the block's and is not part of them.

Power. Sign-off's power figure is the sum of four parts. In the release 1.8 closing run
(run record "Release 1.8, revision 0x07") on the workload at TT, with the workload run
at each grade's clock:

=====================================  =========  =========  ================================
part                                   800 MHz    1 GHz      source
                                       (mW)       (mW)
=====================================  =========  =========  ================================
logic (registers, their clock pins     3.21       3.96       switching activity of the
included, and gates)                                         workload
clock tree and gates                   4.39       5.46       the same
SRAM views                             1.35       1.45       each SRAM's typical Liberty
                                                             view at each edge of its gated
                                                             clock, and 0.13 mW of leakage
SRAM budget                            21.00      26.25      3 mW an SRAM at full load at
                                                             800 MHz and 3.75 mW at 1 GHz,
                                                             added by sign-off to each SRAM
total                                  29.95      37.12
=====================================  =========  =========  ================================

Release 1.5 took 29.83 mW at 800 MHz (logic 2.93, clock tree and gates 4.56).

In release 1.5 the clock's own share was 6.58 mW: tree buffers 3.65, clock gates 0.91,
flops' clock pins 1.59 and SRAMs' clock pins 0.44 (``make clock-power`` on the run's
sign-off folder; not run on release 1.6). Release 1.4's was 6.43 mW, with 3.49 mW in the tree buffers. In release 1.3, with every
SRAM clocked at every edge, it was 21.89 mW, of which 15.06 mW were the SRAMs' clock pins. The static drop is computed at the total, so each SRAM is taken to
draw its view's power and its grade's budget at its own position. Both SRAM parts are
estimates, since the kit gives a typical view only, and the budget may count the view's
array power twice. A chip that knows its SRAMs' real power should scale the drop by it.

The M6 and M7 strap pitches divide the bump pitch, and a strap of each net runs
through every row and column of that net's bumps, so the current of a bump spreads
in four directions from its feed point. A change of the bump grid therefore needs
the grid settings (``PDN_BUMP_PITCH``, ``PDN_VDD_BUMP`` and ``PDN_VSS_BUMP``) and
the feed points in signoff/ to follow it.

SRAMs
-----

The seven ``fakeram_256x64`` stand in one row on the core's south edge, from *y* =
2.16 to 44.16 um. Each engine's pair stands face to face and the pairs are packed
against the east edge. The controller's SRAM stands under the ``VSS`` bump column at
*x* = 40 um. Positions are of the SRAM's lower left corner in block coordinates; R0
has its pins on the west edge and MY on the east edge.

===================================  ===========  ===========
SRAM                                 x (um)       orientation
===================================  ===========  ===========
``u_rc.u_ram.u_macro``               31.644       R0
``g_eng[0].u_eng.u_store.u_ram_lo``  54.756       MY
``g_eng[0].u_eng.u_store.u_ram_hi``  81.486       R0
``g_eng[1].u_eng.u_store.u_ram_lo``  100.386      MY
``g_eng[1].u_eng.u_store.u_ram_hi``  127.116      R0
``g_eng[2].u_eng.u_store.u_ram_lo``  146.016      MY
``g_eng[2].u_eng.u_store.u_ram_hi``  172.746      R0
===================================  ===========  ===========

The engine SRAMs' instance names end in ``.u_macro`` like the controller's. The GDS
holds them as empty cells, so the chip merges their layout at these places. The kit
gives the SRAMs a typical timing view only. Sign-off derates them by 10%, and every
figure that rests on them (timing through the macros, their power at 3 mW each, the
static drop) is an estimate.

Hand-off views
--------------

``make views`` writes the views from the final layout into ``build/sbec/views``. Each
timing model comes from a layout session with only its own grade and corner loaded.
From release 1.6 the constraints and timing models come for each speed grade: the
800 MHz grade's files keep their names, and the 1 GHz grade's carry ``sbec_1g`` in
place of ``sbec`` (``sbec_1g_slow.lib``, ``sbec_1g_func.sdc`` and so on). The layout,
abstract, netlist and parasitics serve both grades. Each grade's SDCs begin with
``set speed_grade``, which fixes the grade whatever the environment holds.

==============  ====================  ==================  ======  ==========================================
view            file                  corner              mode    rests on
==============  ====================  ==================  ======  ==========================================
layout          ``sbec.gds``          n/a                 n/a     the block's own shapes; the SRAMs are
                                                                  empty cells, since the kit has no layout
                                                                  for them, so the chip merges their layout
abstract        ``sbec.lef``          n/a                 n/a     pins on M4 (west, east) and M5 (north);
                                                                  every layer that the block uses is
                                                                  blocked over the whole outline
netlist         ``sbec.v``            n/a                 n/a     the final netlist with scan chains, taps
                                                                  and fillers
parasitics      ``sbec.spef``         SS, TT, FF          n/a     one OpenRCX extraction with the kit's
                                                                  single set of RC rules, the
                                                                  platform's cut resistances and the
                                                                  whole metal stack, as sign-off
                                                                  extracts, read at every corner
timing model    ``sbec_slow.lib``     SS, 0.63 V, 100 C   func    propagated clocks; setup and hold arcs
                                                                  with the 5% derates, clock-to-output
                                                                  arcs and clock tree tables nominal;
                                                                  arcs through the SRAMs rest on their
                                                                  typical-only view derated 10%, so they
                                                                  are estimates
timing model    ``sbec_typical.lib``  TT, 0.70 V, 25 C    func    as at SS
timing model    ``sbec_fast.lib``     FF, 0.77 V, 0 C     func    as at SS
reference       ``*_reference.tsv``   SS, TT, FF          func    one beside each timing model, with the
                                                                  registers' mean clock arrival after the
                                                                  clock pin (late, early and midway),
                                                                  measured in the model's own session
constraints     ``sbec_func.sdc``     every corner        func    ``constraints/sbec_func.sdc`` without
                                                                  ``set_driving_cell``
constraints     ``sbec_shift.sdc``    every corner        shift   ``constraints/sbec_shift.sdc`` without
                                                                  ``set_driving_cell``
timed SDC       ``sbec.sdc``          SS                  func    the functional SDC as the block's timer
                                                                  read it, with port budgets referenced to
                                                                  the block's registers; block level only
==============  ====================  ==================  ======  ==========================================

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

The models were written with propagated clocks, so every arc holds the block's clock
insertion from its clock pin, with the pin's slew as a table axis. The clock pins also
carry ``min_clock_tree_path`` and ``max_clock_tree_path`` tables, the nominal arrival of
the block's earliest and latest register. Every port budget counts from the registers'
mean clock arrival, at its late figure in setup and its early figure in hold. The views
give it for each corner in ``sbec_<corner>_reference.tsv``, in ps after the clock pin at
a sharp edge. The release 1.2 closing layout (commit 88bbd98) gives:

========  ======  ============  ============  =====
clock     corner  late (setup)  early (hold)  mean
========  ======  ============  ============  =====
``clk``   SS      219.9         181.9         200.9
``clk``   TT      161.7         135.1         148.4
``clk``   FF      129.6         109.2         119.4
``pclk``  SS      127.8         105.6         116.7
``pclk``  TT      95.6          80.0          87.8
``pclk``  FF      78.0          65.7          71.8
========  ======  ============  ============  =====

Integration clocks the model as follows.

* Time the block with propagated clocks, so that the arcs add the block's insertion to
  the core's arrival at its clock pin. With ideal clocks OpenSTA takes the insertion out
  with the clock tree tables at their extremes, the earliest register at a capture and
  the latest at a launch in setup, which reads the ``clk`` inputs up to 46 ps better than
  the budgets at SS and 30 ps better in hold at FF.
* Clock the core's registers on the far side of each port at the block's clock pin
  arrival plus the late figure for setup and the early figure for hold. That is where the
  budgets of "Storksbill-EC interface" count from.
* A top-level check of the budgets alone sets each port delay against the block's clock
  pin (``-reference_pin`` on the instance's ``clk`` or ``pclk``), adds the late figure
  to an input's ``-max`` delay and the early figure to its ``-min`` delay, and takes them
  off an output's. ``make views-check`` reads the views so, and the run record "Hand-off
  views read back at the top" gives what it reads against sign-off. Where sign-off's
  table holds no path from or to any port of a group, the check times those ports in a
  flat session on sign-off's own database, parasitics and written constraints, which
  must agree with sign-off's table wherever both time a port (DR-66).
* The figures hold for a sharp edge at the clock pin. A slower edge delays the block's
  registers alike, by as much as the clock tree tables rise along their slew axis
  (release 1.1, ``clk`` at SS: 168.0 ps at a sharp edge, 176.9 ps at 40 ps), and the figures move with
  them.
* Apply the core's 5% derates to the model as to any cell. Its clock-to-output arcs and
  clock tree tables are nominal, and its setup and hold arcs already hold the block's
  derates, which a cell delay derate leaves alone.
* The views' SDCs leave out the port driver. Sign-off assumes a BUFx4 at every input.
  At the top that driver sees the model's pin capacitance as one lump, which reads the
  inputs up to 3.4 ps better than the block with its port nets.
* ``rst_n`` and ``presetn`` are bounded by ``set_max_delay -ignore_clock_latency``.
  The models cannot hold that bound and read it about 105 to 175 ps better than
  sign-off, so the chip's reset paths are timed from the sign-off figures instead.
* The views' SDCs take their port references from the sign-off installation's
  ``sdc.tcl``, which must be present where they are read. Before a clock tree it returns
  the clock alone.

Hand-over
~~~~~~~~~

==============================  ===============================================================
item                            path
==============================  ===============================================================
stack-reduction script          ``flow/kit.py``
constraints                     ``constraints/sbec_func.sdc``, ``constraints/sbec_shift.sdc``
floorplan and pin order         ``flow/floorplan.py``, ``flow/floorplan.tcl``, settings in
                                ``flow/config.mk``
sign-off configuration          ``signoff/`` (``sbec.toml``, ``sbec_1g.toml``,
                                ``sbec_wide.toml``, ``sbec_common.toml``, the limits, the
                                bump alignments and ``pending``)
metal-change stage              ``flow/eco.tcl``, ``flow/eco.mk``, ``scripts/eco_map.py``;
                                ``make eco-layout ECO_NAME=...`` (section "Spare cells and
                                metal changes")
routed database's build         ``Makefile``, ``tools/flow.mk`` and the stage scripts in
                                ``flow/``; ``make views`` builds the kit, synthesis, floorplan,
                                power grid, placement, clock tree, routing, fill, GDS and
                                views in turn, ``make views-check`` reads the views back and
                                ``make signoff`` runs sign-off
README                          ``README.md``, with ``tools/README.rst`` for the tool of each
                                step
==============================  ===============================================================

Spare cells and metal changes
-----------------------------

Release 1.5 carries 48 groups of spare cells, one near the centre of each 21 x 21 um
tile of the core except six tiles over the SRAM pairs, which have no free rows. A group
holds two INVx1, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, XOR2x1,
BUFx4, TIEHIx1 and TIELOx1, and two SDFHx1 flops for each clock with at least 10
registers in the tile. The two north-west tiles beside the APB registers hold the four
``pclk`` spare flops. Every logic cell lies within 18 um of a spare of each kind. Spare
inputs are tied low by the group's TIELOx1, and spare outputs are open. The spare flops
are on their clock's tree and scan chains, with D tied low. The instances are named
``spare_<column>_<row>_<kind>_<index>``, and the specification's floorplan section
derives the mix and the spacing.

A fix after tape-out is made as a metal change on the release's routed database. The
release's RTL, scripts and database stay as they are, and the change is brought to the
ECO stage under a name of its own (for example ``eco2``):

* The change is written as a patch to the RTL, ``eco/NAME_rtl.patch``, with the revision
  field set to the next value, and as a patch to the testbench,
  ``eco/NAME_tests.patch``, that adds a case that fails on the release. Make applies
  both to a copy under ``build/NAME``.
* ``make eco-layout ECO_NAME=NAME`` synthesizes the patched RTL onto the spare cells'
  masters, maps the new gates and flops onto spare cells and onto flops that the change
  frees (the new instances are named after ``NAME``), and routes only the touched nets
  again. Cells, places and the base layers stay as released. ``make eco-bench`` runs the
  patched bench, and ``make eco-paths`` reports the new paths.
* The change has its own sign-off configuration, ``signoff/sbec_NAME.toml``, with the
  same limits, a ``[frozen]`` table against the release, its own goals and crossing
  entries that name the spare flops the map chose. ``make signoff ECO_NAME=NAME`` signs
  off the release and the change in one run.
* A request for a metal change therefore states the failing case at the ports, the
  required behaviour and the layers that the mask set may change (M1 to M7 and V1 to
  V6 here). A change that needs more spares than a region holds is reported as short,
  and is then made on all layers of the same database with no start cell moved.

ECO 1 (revision 0x02) was made this way on release 1.2. Its patches and configuration
belong to that release and are built from its commit; releases 1.3 and 1.4 have ECO 1 in
their RTL. ECO 2 (revision 0x04) is made the same way on release 1.4 and changes only the
revision field.

Revision field. ``ID[7:0]`` comes from eight tie cells, one a bit, in
``u_apb.u_revision.g_bit[i]`` (a TIEHIx1 for a 1 and a TIELOx1 for a 0), which
synthesis and the layout keep. A metal change moves the loads of a bit onto a tie of the
other level. Bits that change in opposite directions swap their ties, and a further bit
shares a tie that another moved bit freed, so no spare is taken. Software tells the builds
apart by ``ID[7:0]``:

========  ======================================  ==========================================
reads     build                                   what a driver must assume
========  ======================================  ==========================================
0x03      release 1.3 or the release 1.4 base     release 1.3, with DR-31 and DR-35
0x04      release 1.4 with ECO 2                  release 1.4
0x05      release 1.5                             release 1.4; no register or port differs
0x06      release 1.6, at either speed grade,     release 1.4; no register or port differs
          or the 2:1 layout of release 1.7
0x07      release 1.8, in every layout            release 1.4; no register differs, and no
                                                  port completes a transfer at the edge
                                                  where a reset applies
========  ======================================  ==========================================

Release 1.3 and the 1.4 base differ in DR-31 and DR-35, which no register shows, so a
part that reads 0x03 is treated as release 1.3. Release 1.5 is a new base: its
revision comes from the RTL's ties, and its spares are all free for its first metal
change.

ECO 2 took no spare cell and no freed flop, and left all 728 spares of release 1.4.
Release 1.5 places its own groups by the same rule, and all 724 are free for its first
metal change:

==========  ======  ==========  ======
kind        free    kind        free
==========  ======  ==========  ======
INVx1       96      AOI22x1     48
NAND2x1     96      XOR2x1      48
NOR2x1      96      BUFx4       48
AOI21x1     48      TIEHIx1     48
OAI21x1     48      TIELOx1     48
SDFHx1      100
==========  ======  ==========  ======

The 100 spare flops are 96 on ``clk`` and 4 on ``pclk``, since the APB bank of release 1.5
lies in two tiles.

Scan
----

Every flop is on one of 16 chains (``scan_in[i]`` to ``scan_out[i]``), 15 on ``clk``
and 1 on ``pclk``. Shift runs with ``scan_en`` high and both clocks at 10 ns. The
scan flops have only an inverted output, so each chain inverts at every flop; a
pattern shifted through a chain of *n* flops comes out inverted when *n* is odd.

Capture patterns. In a capture cycle in which both clocks pulse, a register that takes
its input from the other clock's domain captures a value that depends on the order of
the two edges, so pattern generation must mask it. These are the first stages of the
synchronizers between ``clk`` and ``pclk``:

===========  ==========================================================================
domain       registers
===========  ==========================================================================
``clk``      ``u_cfg.u_sync_set_req.stage1``, ``u_cfg.u_sync_snap_req.stage1``,
             ``u_cfg.u_sync_irq_ack.stage1``
``pclk``     ``u_apb.u_sync_set_ack.stage1``, ``u_apb.u_sync_set_need.stage1``,
             ``u_apb.u_sync_snap_ack.stage1``, ``u_apb.u_sync_irq_req.stage1``
===========  ==========================================================================

The pattern ``*.u_sync_*.stage1`` matches all seven, and the reset synchronizers'
first stages (``u_rst_core.stage1``, ``u_rst_apb.stage1`` and
``u_cfg.u_sync_apb_reset.stage1``), whose inputs are the reset ports, as well. The
words that a handshake qualifies (``u_apb.committed*`` into the core's settings,
``u_cfg.snap_data*`` into ``u_apb.snap_*`` and ``u_cfg.irq_data*`` into
``u_apb.irq_copy*``) also cross the clocks. They are taken only while the receiving second stage is high,
so a pattern that loads that stage high, and lets the sending side change the word in
the same capture, must mask them as well. Patterns that pulse one clock a capture need
no mask for the crossings.

SRAMs in capture. The seven SRAMs are on no chain and are clocked through their own
gates (specification, "Scan and clock gating"). In shift the gates are open, so the
macros are clocked at every shift edge with whatever enable, write and address the
chains present, and their contents and outputs are unknown after a load. In capture
(``scan_en`` low) a gate passes the capture edge only when the loaded state enables
its macro. Pattern generation must therefore take the macros' outputs as unknown
sources. A pattern that loads ``read_pending`` high captures an unknown word into the
read register (``*.u_ram_lo.read_data``, ``*.u_ram_hi.read_data`` and
``u_rc.u_ram.read_data``), and a second capture pulse carries it on into the
engines' word slots, the store read bus and the controller's history registers, so
those registers are masked too. The flow makes no capture patterns, and none were
run on this layout.
