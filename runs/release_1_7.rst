Release 1.7, 2:1 derivative
===========================

Release 1.7 adds ``sbec_wide``, a second layout of the release 1.6 RTL (revision 0x06)
for a 2:1 landscape slot, sold at 800 MHz only. It is built by the same scripts from
``flow/sbec_wide.mk`` over ``flow/config.mk`` (``make LEVEL=sbec_wide``), with its own
synthesis at 1.25 ns and its own build folder, and signed off by
``signoff/sbec_wide.toml``: the limits of ``sbec`` with a die-area goal of at most
25,405 um2. The specification's section "Derivative outline (release 1.7)" derives the
outline, SRAM row, columns, grid and feed points, and DR-58 to DR-66 of the design
review give the faults found on the way. The 1.5:1 part and both its grades are
unchanged.

Attempts
--------

Each attempt is a whole run of ``make signoff-one LEVEL=sbec_wide`` (flow to GDS and
views, sign-off, the project's own checks) in the working tree, except the grid
comparison, which ran sign-off's ``power`` and ``ir`` on a second layout.

=====  ==============================  =========  ========  =========  =======  =======
run    floorplan and grid              setup SS   hold FF   drop       wire     own
                                       (ps)       (ps)      VDD / VSS  (um)     checks
=====  ==============================  =========  ========  =========  =======  =======
A0     first outline, APB pins at      +146.3     +11.4     1.76% /    366,680  spares,
       0.10 to 0.46, VDD wide north                         1.57%               views
       (commit e40592d)                                                         failed
A0v    A0 with the released north      not run    not run   2.05% /    not run  not run
       strap widths (VSS wide)                              1.52%
A1     APB pins at 0.03 to 0.24        +99.8      +12.1     1.71% /    363,019  all
       (settings of 20c79d6)                                1.57%               passed
=====  ==============================  =========  ========  =========  =======  =======

* A0. Sign-off passed every check but ``record``, which has no row for a new level
  until a run with ``--record``. Two of the project's checks failed:

  * ``make check-spares``: ``FAIL distance: register u_apb.apb_prdata[23]$_DFFE_PP_ is
    27.8 um from the nearest spare flop on pclk, over 18 um``. The APB pins spread over
    the released share of the core width, x = 23.9 to 103.7 um on the wider core, and
    the APB registers followed them over engine 0's column, where no tile held the 10
    ``pclk`` registers that earn a ``pclk`` spare (DR-62).
  * ``make views-check``: ``FAIL group bs_ input clk: no sign-off figure``. No worst
    hold path of sign-off's table started at ``bs_tready`` (DR-66).

* A0v. The same netlist and floorplan, with the released widths north of the SRAM band
  (``VSS`` 0.544 um, ``VDD`` 0.288 um), laid out to GDS in its own folder and run through
  sign-off's ``power`` and ``ir``. The worst points are the cells of A0: for ``VDD`` a
  clock buffer of engine 0 north of the band (91.0, 95.3) um, for ``VSS`` engine 2's high
  SRAM. With ``VDD`` wide the worse rail reads 1.76%, with ``VSS`` wide
  2.05%, so ``VDD`` keeps the wide straps (DR-65).
* A1. The APB pins take 0.03 to 0.24 of the core width (x = 8.38 to 54.94 um), over the
  west strip. The APB bank's mean x moved from 35.9 to 28.9 um and the worst ``pclk``
  register lies 13.5 um from a spare flop. Every project check passed. Worst setup moved
  from +146.3 ps (engine 1's packer) to +99.8 ps, ``g_eng[2].u_eng.u_bitout.repeat_left[5]``
  to ``tail[30]`` inside engine 2's bit output, a path that the move of the APB pins does
  not touch. The placement of the engines varies by tens of ps between runs of that kind
  (run record "Release 1.6, 1 GHz speed grade", "RTL changes").

A review of A0 by a reviewer with no part in the layout found DR-62 to DR-65: the spare
miss above, the requantizer and store bus placed in the gaps between the pairs while the
specification put them in the west strip, a "worst" bump alignment that was not the
worst, and the reason given for the north strap widths.

Drop at other bump alignments
-----------------------------

For information, on A1's layout with sign-off's workload power, by ``signoff run
signoff/sbec_wide.toml -D bumps=NAME --only power,ir``:

==================  =========================  ===========  ===========  ==============
alignment           shift of the bump lattice  feed points  ``VDD``      ``VSS``
                                               VDD / VSS
==================  =========================  ===========  ===========  ==============
aligned (sign-off)  none                       10 / 8       1.71%        1.57%
``worst``           36 um north                10 / 8       3.40%        2.03%
``east``            25 um east                 8 / 10       1.72%        1.76%
``east_north``      25 um east, 36 um north    8 / 10       3.77%        2.09%
==================  =========================  ===========  ===========  ==============

With the lattice 36 um north no ``VDD`` bump stands over the SRAM row, and the worst
``VDD`` point moves to the row (a clock buffer at (107.7, 17.0) um, then engine 2's high
SRAM). The integration notes fix the alignment, so only the first row is a sign-off
figure; release 1.6's worst alignment read 6.65% on ``VDD``.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 8b29f55 rebuilt all three levels and passed every step, in 65 min 1 s on 15 cores
(6 layout threads)::

    PASS release (1508 s)
    PASS release_1g (992 s)
    PASS wide (1401 s)
    3 passed, 0 failed

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the derivative's sign-off report (``build/signoff/sbec_wide/report.json``)::

    slack setup/func/SS   0.09976 ns (at least 0), g_eng[2].u_eng.u_bitout.repeat_left[5]$_DFFE_PP_/QN to g_eng[2].u_eng.u_bitout.tail[30]$_DFF_P_/D
    slack hold/func/SS    0.032298 ns (at least 0), g_eng[1].u_eng.u_ctx_file.init_value[3][6]$_DFF_P_/QN to g_eng[1].u_eng.u_ctx_file.checkpoint[9][2]$_DFFE_PP_/SI
    ir drop/VDD           1.7051 % (at most 3), 11.9 mV at clkbuf_leaf_43_g_eng_0__u_eng__03687_ (80.892, 105.03)
    ir drop/VSS           1.5716 % (at most 3), 11 mV at g_eng[2].u_eng.u_store.u_ram_hi.u_macro (213.992, 22.944)
    goals die_area_um2    25353 (at most 25405)
    goals bench_bin_rate_pm  944 (at least 900)

At every level the project's checks passed: clock trees, SLVT share, strap shares and top
layer, scan shift through all 16 chains, the four-state reset, the extra bench's 28 runs
on the routed netlist from X, views read back, the floorplan check and the spare cells.
Each netlist check also failed on its bad input, as it must. ``--record`` added the
derivative's rows to ``runs/signoff.csv`` and left those of ``sbec`` and ``sbec_1g`` as
they were. The derivative's layout and figures are A1's.

The release bars on those layouts, each with its own output folder, from the same clone::

    signoff run signoff/sbec.toml --release       SIGNOFF PASS sbec: 29 passed, record 17 of 17 (12 min 39 s)
    signoff run signoff/sbec_1g.toml --release    SIGNOFF PASS sbec_1g: 29 passed, record 17 of 17 (12 min 26 s)
    signoff run signoff/sbec_wide.toml --release  SIGNOFF PASS sbec_wide: 29 passed, record 17 of 17 (12 min 1 s)

``signoff lock`` passes, and ``tb/pending`` is empty.

The floorplan check on the derivative, and on its bad case of 402 rows::

    outline: die 225.180 x 112.590 um, 25353.0 um2 (at most 25405), core 221.724 x 108.270 um, 401 rows of 4106 sites, margins west 1.728, east 1.728, south 2.160, north 2.160 um
    engine 0: 99.6% of 11636 cells inside region engine_0, context file 100.0% of 857 cells
    engine 1: 99.9% of 11604 cells inside region engine_1, context file 100.0% of 857 cells
    engine 2: 99.6% of 11488 cells inside region engine_2, context file 100.0% of 857 cells
    floorplan check: passed
    FAIL outline: die 225.720 x 112.860 um takes 25474.8 um2, over 25405 um2
    floorplan check: the bad case fails as expected (3 failures)

With ``DIE_ASPECT_RATIO = 1.5`` in place of 2, the derivative's placed DEF fails with
``FAIL outline: die 225.180 x 112.590 um is 2.0000:1, not 1.5:1``.

The 1.5:1 part came out unchanged: its final DEF is byte for byte that of the release 1.6
closing run (f921826), and every figure of the table below equals that run's. Its GDS
differs only in the file's date.

Worst paths of the derivative, from sign-off's tables:

* Setup at SS: +99.8 ps, ``g_eng[2].u_eng.u_bitout.repeat_left[5]`` to
  ``g_eng[2].u_eng.u_bitout.tail[30]``, inside engine 2's bit output. The worst
  crossing path (``u_apb.committed[55]`` to ``u_cfg.mark_three_quarters[14]``, held to
  1.25 ns) keeps +218.2 ps, and the worst path from engine 2 to the controller
  (``g_eng[2].u_eng.u_coder.row_bytes[15]`` to ``u_rc.event_log[16]``, across about
  170 um) +222.4 ps.
* Hold at FF: +12.1 ps, ``u_rq.rq_done[1]`` to the scan input of
  ``g_eng[1].u_eng.u_coder.sum_value[1]``, a chain link. Hold at SS: +32.3 ps, within
  engine 1's context file. Every port keeps +45.7 ps of hold at FF.

The two outlines at 800 MHz
---------------------------

From the closing run at 8b29f55, by ``scripts/release_figures.py``:

==============================  ====================  ====================
figure                          1.5:1 (``sbec``)      2:1 (``sbec_wide``)
==============================  ====================  ====================
setup at SS / FF                +222.5 / +418.2 ps    +99.8 / +381.3 ps
hold at SS / FF                 +33.5 / +12.0 ps      +32.3 / +12.1 ps
hold at the ports (FF)          +40.4 ps              +45.7 ps
cells at synthesis              53,175                53,033
placed cells                    64,460                62,100
utilization at the floorplan    56.64%                55.94%
die                             195.21 x 130.14 um,   225.18 x 112.59 um,
                                25,404.6 um2          25,353.0 um2
routed wire                     335,340 um            363,019 um
vias                            594,252               609,141
power on the workload at TT     30.03 mW              30.17 mW
drop ``VDD`` / ``VSS``          1.42% / 1.39%         1.71% / 1.57%
``clk`` skew / insertion at SS  41.8 / 254.1 ps       29.8 / 249.1 ps
SLVT share                      8.4%                  1.9%
M6 / M7 strap share             19.6% / 17.9%         18.3% / 17.8%
bin rate                        944 per mille         944 per mille
==============================  ====================  ====================

Why each figure moved:

* The 1.5:1 part is synthesized and repaired at 1.0 ns for its 1 GHz grade, so at
  1.25 ns it keeps about a quarter of a nanosecond. The derivative is synthesized and
  repaired at 1.25 ns, to the flow's 60 ps setup margin, so its setup slack at SS is
  what that margin and the route leave. That is what the 800 MHz build saves: 142 cells
  and 28.5 um2 at synthesis, and in the tree and repair stage 4,508 added cells against
  7,779, so 2,360 fewer placed cells (153 um2 less cell area in sign-off's count) and
  an SLVT share of 1.9% against 8.4%.
* Hold is repaired to the same margins at both, so it hardly moves. Port hold follows
  the port hold pass to 60 ps and the port nets' lengths on each outline.
* The utilization at the floorplan is each outline's own: the derivative's core was
  sized from its own netlist at 56%, while the 1.5:1 core was fixed at RTL freeze and
  the netlist grew since. The 2:1 die is 51.6 um2 smaller, within the goal.
* Wire (+8.3%) and vias (+2.5%) grow with the width: engine 2's cells stand 27 um
  further east on average, and the requantizer, which reads all three stores, spreads
  between them.
* Power rises by 0.14 mW: the clock tree and gates take 0.17 mW more to reach a core
  33 um wider, and the logic 0.03 mW less with fewer repair cells. The SRAMs' 21 mW
  budget is the same.
* ``VDD`` has 10 feed points against 12, and its nearest bump row lies 48 um from the
  north edge, so its drop rises to 1.71%. ``VSS`` keeps 8 points but has narrower north
  straps, and reads 1.57%. Both stay under 3%.
* The tree is built by the same rules and 40 ps target on another spread of sinks, a
  lower die with the registers in four columns, and the builder's clusters come out
  differently. Its skew of 29.8 ps is within the 62.5 ps bound, and the insertion delay
  is 5 ps shorter.
* M6 takes 13 band straps of each net a pitch over 39% of the core height, against 15
  over 33% (DR-59); M7 keeps its count per pitch on a wider core.
* The bin rate is the RTL's, the same for both.

CI
--

From a clean clone with an empty ``HOME``, ``.ci/run`` (``make ci``, with the derivative
through placement, equivalence, its early sign-off and its floorplan and spare checks)
passed 13 of 13 in 13 min 14 s at commit d132115, on a machine otherwise idle. An earlier
run at 78a5a87, with other runs beside it, passed 13 of 13 in 11 min 57 s. The
derivative's steps take about 2 min 40 s of it, most of that its early sign-off.
