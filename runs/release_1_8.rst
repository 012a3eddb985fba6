Release 1.8, revision 0x07
==========================

Release 1.8 mends three faults of release 1.7 and a fourth that the new bench runs found,
and lays out every level again: ``sbec`` (both grades) and ``sbec_wide``. Two faults are
in the RTL, one in the strap count that the hand-off condition rests on, and the fourth
in the row timer (DR-67 to DR-70).

Handshake ports at the reset's applying edge
--------------------------------------------

``lv_ready``, ``qp_valid``, ``rq_valid``, ``bs_tvalid`` and ``apb_pready`` came straight
from registers that the synchronized reset clears at the edge where it applies, so a
transfer could complete at that edge and be lost. Each port is now gated in ``sbec``
with its domain's synchronized reset, the synchronizer's second flop. The bench run
``reset_edge`` on revision 0x06::

    BENCH FAIL cycle 1656: reset_edge rq_: handshake outputs after E1..E4 lv_ready 1100 qp_valid 0000 rq_valid 1100 bs_tvalid 0000, every one must be low after E2, where the reset applies at E3
    BENCH FAIL cycle 1656: reset_edge rq_: rq_ transfer completed at E3, in the core reset
    BENCH FAIL cycle 2931: reset_edge APB, access at P3: apb_pready after P1..P6 110000, expected 100000 (no transfer completes from P3, where the APB reset applies)
    BENCH FAIL cycle 2931: reset_edge APB, access at P3: a transfer completed at P3, in the APB reset

The gate puts the reset flop on four ``clk`` output paths. On the first layout of the
mended RTL, at 1.0 ns and SS, those ports kept +167.6 ps (``bs_tvalid``, whose worst path
still starts at the merge's register), +215.0 ps (``rq_valid``), +262.5 ps
(``lv_ready``) and +265.3 ps (``qp_valid``), the last three from
``u_rst_core.stage2``. On the closing layout every one of the four starts at the reset
flop and keeps +172.2 ps (``bs_tvalid``), +248.2 ps (``rq_valid``), +254.7 ps
(``qp_valid``) and +297.5 ps (``lv_ready``) at 1.0 ns, and ``apb_pready`` +5,093 ps.

Settings switch
---------------

The controller judged a slice's switch against the settings unit's record, which that
unit updated a cycle after each judgement from the controller's frame ends, and it
counted every frame end as a switch. Now the controller reports only the switches that
it judged (``slice_switch``, from its judge register), the settings unit records them,
and both the controller and the slice views take ``switched`` as that record with the
report of the cycle. ``switch_late`` and ``switch_capture`` on revision 0x06::

    BENCH FAIL cycle 28047: switch_late phase 3, lag 1: SNAP_FULLNESS 944, expected 1032 less the drain
    BENCH FAIL cycle 32000: qp_ for slice 0 row 1341 pass 1 (judge 31997..31997): seen 26; base 26, expected qp 32 (F 536)
    switch_capture offset 8: quantizers 0 and 48 after frame 2's last row (judged 58 cycles after the reference pclk edge), expected 48 and 48 ... or 0 and 0 ...

With that mend alone, trials in which a tick of the old row time fell in the cycle after
the completing judgement still failed, because the timer restarted one cycle late
(DR-70). The timer now restarts in the judge cycle, and the cycle after takes the new
``ROW_TIME``, ``DRAIN`` and ``MARK`` from the pending set, which ``u_cfg`` makes active at
its end. On revision 0x07 the three runs pass at 1.25 ns and 1.0 ns in Verilator and in
the four-state simulator, with the 37 earlier runs of ``make sim-verilator`` at both
periods.

Strap track count
-----------------

Both share checks widened a strap by the layer's ``SPACING`` of 0.032 um. The kit's M6 and
M7 also carry ``SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.032 WIDTH 0.033 0.072``,
and every strap is wider than 0.033 um. Both checks now read the table at each strap's
width and length and stop on a layer without it. On the release 1.7 grid the grid stage
stops at both levels::

    STRAPS M6: 438 of 1966 tracks, 22.3%
    STRAPS M7: 596 of 2951 tracks, 20.2%
    Error: pdn.tcl, 136 straps take more than 20% of M6 and M7 tracks
    STRAPS M6: 353 of 1692 tracks, 20.9%
    STRAPS M7: 697 of 3465 tracks, 20.1%

and ``scripts/check_straps.py`` on release 1.7's final DEF and GDS prints ``FAIL M6 straps
take 22.3% of the tracks`` and ``FAIL M7 straps take 20.2% of the tracks``. With a
technology LEF whose M6 lacks the table, both scripts stop with an error.

A strap takes its width and 0.176 um of tracks, so a few wide straps carry more metal
for a given share than many narrow ones. The candidates were first counted in the grid
stage, and their drop estimated with the sign-off drop solver on the release placement
with only the grid changed. That estimate gave the released figures exactly and the built
layouts within about 0.02 points. Built and measured by sign-off's power and drop checks
(800 MHz, 1 GHz), or estimated (est.):

==========================================  ===========  ============  =================  =================
grid of ``sbec`` (band, north VDD / VSS,    M6           M7            drop VDD / VSS     drop VDD / VSS
M7 VDD / VSS)                                                          800 MHz            1 GHz
==========================================  ===========  ============  =================  =================
release 1.7: 15 x 0.544, 0.288 / 0.544,     22.3%        20.2%         1.425 / 1.386%     1.770 / 1.725%
0.544 / 0.544
chosen: 11 x 0.544, 0.416 / 0.544,          19.4%        18.4%         1.481 / 1.551%     1.835 / 1.930%
0.544 / 0.416
11 x 0.544, 0.416 / 0.544, 5 M7 a pitch     19.4%        14.3%         1.545 / 1.486%     1.915 / 1.850%
                                                                       est.               est.
13 x 0.544, 0.416 / 0.416, 5 M7 a pitch     19.9%        14.3%         1.487 / 1.598%     1.843 / 1.989%
                                                                       est.               est.
15 x 0.416, 0.288 / 0.544, 0.544 / 0.416    19.7%        18.4%         1.621 / 1.562%     not run
                                                                       est.
chosen, M5 stitches at 2.7 um               19.4%        18.4%         1.431 / 1.346%     1.773 / 1.674%
==========================================  ===========  ============  =================  =================

* Five M7 straps a pitch leave the east alignment's bumps off the straps, and one such
  derivative read 8.7% at the worst alignment with feed points that had no node.
* M5 stitches at 2.7 um restore the drop, but the step that moves cells off the grid's
  V1 cuts then leaves 3 cells at each level, and sign-off's DRC found ``V1.S.3`` at
  (28.98, 82.06) on one of the new stitches.
* 0.448 um straps break rules M6.W.3 and M7.W.3 of the kit's deck, so the widths are
  0.288, 0.416 and 0.544 um.
* Narrowing the ``VSS`` M7 straps raised the worse rail less than narrowing ``VDD``'s, at
  both levels.

``sbec_wide`` takes the same band and M7 straps and keeps its north widths (``VDD``
0.544 um, ``VSS`` 0.288 um): 19.3% of M6 and 18.3% of M7, against 20.9% and 20.1%.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit db98c7b rebuilt all three levels and passed every step, in 90 min 21 s on 15 cores
(6 layout threads), with a CI run and the drop runs below beside it::

    PASS release (2016 s)
    PASS release_1g (1486 s)
    PASS wide (1919 s)
    3 passed, 0 failed

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the sign-off reports::

    sbec       slack setup/func/SS  0.2012 ns, scan_in[11] to g_eng[2].u_eng.u_store.cmd_out_data[42]$_DFFE_PP_/SI
    sbec       slack hold/func/FF   0.011654 ns, spare_1_1_sdfh_1/QN to u_rc.ram_write$_DFF_P_/SI
    sbec       ir drop/VDD          1.4859 % (at most 3), 10.4 mV at clkbuf_leaf_11_clk (150.93, 49.95)
    sbec       ir drop/VSS          1.6076 % (at most 3), 11.3 mV at clkbuf_leaf_37_clk (5.022, 110.16)
    sbec_1g    slack setup/func/SS  0.013086 ns, bs_tready to u_merge.spare_valid$_DFFE_PP_/D
    sbec_1g    ir drop/VDD          1.8457 % (at most 3), 12.9 mV at clkbuf_leaf_11_clk (150.93, 49.95)
    sbec_1g    ir drop/VSS          1.9993 % (at most 3), 14 mV at clkbuf_leaf_37_clk (5.022, 110.16)
    sbec_wide  slack setup/func/SS  0.081115 ns, g_eng[1].u_eng.u_packer.fill[0]$_DFFE_PP_/QN to g_eng[1].u_eng.u_bitout.tail[31]$_DFF_P_/D
    sbec_wide  slack hold/func/FF   0.011327 ns, u_intake.cmd_data[25]$_DFFE_PP_/QN to g_eng[0].u_eng.u_grouper.group_magnitude[100]$_DFFE_PP_/SI
    sbec_wide  ir drop/VDD          1.6169 % (at most 3), 11.3 mV at clkbuf_leaf_25_g_eng_0__u_eng__03687_ (85.482, 106.11)
    sbec_wide  ir drop/VSS          1.9601 % (at most 3), 13.7 mV at hold4344 (196.938, 22.68)

At every level the project's checks passed: clock trees, SLVT share, strap shares and top
layer, scan shift through all 16 chains, the four-state reset, the extra bench's 31 runs
on the routed netlist from X (``reset_edge``, ``switch_late`` and ``switch_capture``
among them), views read back, the floorplan check and the spare cells. Each netlist check
also failed on its bad input. ``--record`` renewed the rows of all three levels in
``runs/signoff.csv``. The mutants' survivors are 18, 28 and 106 at each level, as in
release 1.7.

The release bars on those layouts, each with its own output folder, from the same clone::

    signoff run signoff/sbec.toml --release       SIGNOFF PASS sbec: 29 passed, record 17 of 17 (16 min 16 s)
    signoff run signoff/sbec_1g.toml --release    SIGNOFF PASS sbec_1g: 29 passed, record 17 of 17 (17 min 27 s)
    signoff run signoff/sbec_wide.toml --release  SIGNOFF PASS sbec_wide: 29 passed, record 17 of 17 (15 min 59 s)

At a release only the design's own bench counts for mutants, and mutant 102 then also
survives in the control set (18 of 20 against the bar of 14), as in release 1.7.
``signoff lock`` passes, and ``tb/pending`` is empty.

Figures against release 1.7
---------------------------

From ``scripts/release_figures.py`` on the closing run, and release 1.7's figures from its
run record:

==============================  =====================  =====================  =====================  =====================
figure                          ``sbec`` 1.8           ``sbec`` 1.7           ``sbec_wide`` 1.8      ``sbec_wide`` 1.7
==============================  =====================  =====================  =====================  =====================
cells at synthesis              53,154                 53,175                 53,230                 53,033
placed cells                    63,438                 64,460                 62,092                 62,100
setup at SS / FF (800 MHz)      +201.2 / +411.2 ps     +222.5 / +418.2 ps     +81.1 / +413.7 ps      +99.8 / +381.3 ps
setup at SS / FF (1 GHz)        +13.1 / +172.8 ps      +31.6 / +185.0 ps
hold at SS / FF                 +30.5 / +11.7 ps       +33.5 / +12.0 ps       +39.5 / +11.3 ps       +32.3 / +12.1 ps
hold at the ports (FF)          +43.7 ps               +40.4 ps               +47.7 ps               +45.7 ps
routed wire, vias               333,625 um, 592,276    335,340 um, 594,252    363,266 um, 607,934    363,019 um, 609,141
power, 800 MHz / 1 GHz          29.95 / 37.12 mW       30.03 / 37.22 mW       30.08 mW               30.17 mW
drop VDD / VSS, 800 MHz         1.49 / 1.61%           1.42 / 1.39%           1.62 / 1.96%           1.71 / 1.57%
drop VDD / VSS, 1 GHz           1.85 / 2.00%           1.77 / 1.73%
``clk`` insertion / skew (SS)   254.2 / 29.8 ps        254.1 / 41.8 ps        264.9 / 34.2 ps        249.1 / 29.8 ps
SLVT share                      7.8%                   8.4%                   1.7%                   1.9%
M6 / M7 strap share             19.4 / 18.4%           22.3 / 20.2%           19.3 / 18.3%           20.9 / 20.1%
==============================  =====================  =====================  =====================  =====================

Release 1.7's strap shares are counted here as the checks now count them; it reported
19.6 / 17.9% and 18.3 / 17.8%.

* The 1 GHz setup slack fell from +31.6 to +13.1 ps. The worst path is the
  ``bs_tready`` port into the merge's spare valid flag, at the east edge, a path that the
  RTL change does not touch. The layout moved with the narrower grid and the new netlist,
  and the paths at the top of the list were port paths in every candidate, each up or
  down by some ps.
* ``VSS`` drop rose 0.22 points at 800 MHz on ``sbec`` and 0.39 on ``sbec_wide``, from
  the narrower M7 ``VSS`` straps and the sparser band. ``VDD`` changed little.
* Cells at synthesis moved by -21 on ``sbec`` and +197 on ``sbec_wide``. The placed
  count of ``sbec`` fell by 1,022 after repair at 1.0 ns.

Drop at other bump alignments
-----------------------------

For information, on the closing layouts at 800 MHz (``signoff run ... -D bumps=NAME --only
power,ir``, each with its own output folder):

================  ==========================  ===================  ===================
alignment         shift                       ``sbec`` VDD / VSS   ``sbec_wide`` VDD / VSS
================  ==========================  ===================  ===================
``worst``         36 um north                 3.71 / 1.71%         3.35 / 2.18%
``east``          25 um east                  1.37 / 1.77%         1.71 / 1.82%
``east_north``    25 um east, 36 um north     no feed-point file   3.87 / 2.13%
================  ==========================  ===================  ===================

What was not run
----------------

* Release 1.7's layouts were not rebuilt on this machine. Their figures come from the
  release 1.7 run record.
* The candidate grids marked est. were not laid out.
* DRC ran on sign-off's sample of 56 of the die's 280 windows.
