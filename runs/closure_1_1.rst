Closing run, release 1.1
========================

Release 1.1 keeps the frozen RTL, core and die, and changes three things:

* The SRAM row follows the data flow. Each engine's pair stands face to face, the pairs
  are packed against the east edge, and the controller's SRAM stands under the ``VSS``
  bump column at x = 40 um with its pins facing its own logic (run record "Macro
  placement by data flow"). ``make check-floorplan`` holds each engine's cell mean over
  its own pair; on the 1.0 placement it fails::

      FAIL units: engine 0 cell mean x 122.1 um lies outside its SRAM pair at 28.5 to 61.9 um
      FAIL units: engine 1 cell mean x 115.4 um lies outside its SRAM pair at 71.9 to 105.4 um
      FAIL units: engine 2 cell mean x 157.6 um lies outside its SRAM pair at 115.4 to 148.8 um

* Paths from the input ports get a second hold pass to 30 ps after the tree and on
  global routes, with the hold checks from registers set aside for it.
* The views count the ports from the registers' mean clock arrival, and take their
  parasitics from the same extractor and cut resistances as sign-off (run record
  "Hand-off views read back at the top").

First attempt
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit 7d04e85 gave
SIGNOFF PASS, but the views check failed::

    FAIL scan_in[2]: view 298.8 ps, sign-off 286.8 ps, +12.0 ps optimistic, over 10 ps
    6 passed, 1 failed

The path runs from the port through a 1.55 kohm net into a delay cell and on to the first
flop of chain 2. Timed in a block session, the same path read 297.3 ps on the views' own
parasitics and 286.8 ps on sign-off's. The layout tool's extractor gave the net a 69.7 ps
edge at the delay cell, where sign-off's gave 81.0 ps, and the cell's delay follows its
input edge (140.2 against 149.4 ps). Extracted in OpenRCX from the final DEF with the
platform's cut resistances, as sign-off extracts, the edge is 80.9 ps and the path reads
289.8 ps. The views now take their SPEF that way (commit 3e1a2aa). The layout did not
change.

The closing run
---------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 18d2bf3, 19 min 34 s on 15 cores, of which the sign-off command took 770 s.
Sign-off::

    PASS  slack        36 of 36 items passed, 230 s
    PASS  drc          3 of 3 items passed, 552 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 749 s
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51781 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=9994.8 wire_length_um=3.4444e+05 power_mw=44.414 period_ns=1.25 setup_slack_ns=0.070088
      hold_slack_ns=0.010537 timed_endpoints=66856 exceptions=14 excepted_endpoints=1956 max_delays_ns=1.25
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it::

    PASS clock_trees (228 s)
    PASS vt_share (1 s)
    PASS straps (9 s)
    PASS scan_sim (9 s)
    PASS reset_sim (12 s)
    PASS views_check (14 s)
    7 passed, 0 failed

The release bars on the same layout, ``signoff run signoff/sbec.toml --release``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

=========  ======  ============  =========================================================================
mode       corner  slack (ps)    path
=========  ======  ============  =========================================================================
func       SS      +70.1         ``g_eng[0].u_eng.u_recdec.record_run[0]`` to ``u_grouper.current_valid``
func       SS      +90.9         ``g_eng[0].u_eng.u_recdec.record_run[0]`` to ``u_grouper.ahead[15]``
func       SS      +95.0         ``g_eng[0].u_eng.u_coder.add_bypass_count[0]`` to ``u_coder.sum_term[19]``
func       FF      +10.5 (hold)  ``g_eng[2].u_eng.u_store.cmd_out_data[69]`` to its SRAM's write data pin
func       FF      +15.5 (hold)  ``scan_in[1]`` to ``u_rc.next_word[88]`` (SI), the worst port
shift      SS      +301.7        ``u_apb.committed[56]`` to ``u_cfg.mark_three_quarters[17]``
                                 (``set_max_delay`` 1.25 ns of the settings crossing)
=========  ======  ============  =========================================================================

The worst setup path is a ripple of 13 full adders in engine 0's record decoder, all
RVT, launched 47.5 ps after its capture flop is clocked. The flow met it with 63 ps on
its own parasitics and left it alone, so no cell on it was moved to a faster flavour.
The worst hold is an SRAM write data input, whose 50 ps hold the flow repairs to a 15 ps
margin. Every port keeps at least 15.5 ps of hold at FF in both modes, above the 10 ps
asked for; in 1.0 the worst port had 4.6 ps. The port pass added 103 hold buffers after
the tree and 8 on global routes, 111 cells or about 0.2% of the block.

Static drop at three alignments
-------------------------------

==============================  ==========  ==========
alignment                       VDD         VSS
==============================  ==========  ==========
fixed by the integration notes  2.29%       1.75%
grid 36 um north                6.81%       2.12%
grid 25 um east                 1.79%       2.27%
==============================  ==========  ==========

The fixed alignment is sign-off's drop check. The other two came from ``signoff run
signoff/sbec.toml -D bumps=worst --only power,ir`` and ``-D bumps=east`` on the same
layout, for information. The worst ``VDD`` point is engine 2's high SRAM at the east end
of the row, 16 um from the nearest ``VDD`` bump; the worst ``VSS`` point is a cell at
(118.5, 26.5) um between two ``VSS`` columns.

Before and after
----------------

==================================  ================================  ================================
figure                              release 1.0 (306e986)             release 1.1 (18d2bf3)
==================================  ================================  ================================
verdict                             SIGNOFF PASS                      SIGNOFF PASS
routed wire (um)                    347,814                           344,436 (-1.0%)
vias                                589,238                           579,112
global route wire (um)              473,436                           466,349
global route usage, tightest cell   14.29%, 103%                      14.21%, 106%
power, workload at TT (mW)          44.46 (estimate)                  44.41 (estimate)
logic power without SRAMs (mW)      7.47                              7.43
clock power (mW)                    4.13                              4.12
setup WNS / TNS at SS (ps)          +157.1 / 0                        +70.1 / 0
hold WNS at FF (ps)                 +4.6 (``scan_in[0]``)             +10.5 (an SRAM input); ports +15.5
clk insertion / skew at SS (ps)     263.6 / 47.1                      269.4 / 39.2
port register skew at SS (ps)       16.8                              13.6
placed cells, cell area (um2)       60,726, 10,017                    60,480, 9,995
SLVT share                          3.9%                              2.2%
M6 / M7 strap tracks                19.6% / 17.9%                     19.6% / 17.9%
drop VDD / VSS, fixed alignment     2.33% / 2.77%                     2.29% / 1.75%
engine 0 x mean (pair)              122.3 (28.5 to 61.9)              93.5 (54.8 to 98.2)
engine 1 x mean (pair)              115.4 (71.9 to 105.4)             104.3 (100.4 to 143.8)
engine 2 x mean (pair)              157.9 (115.4 to 148.8)            151.0 (146.0 to 189.5)
intake, requantizer, bus x mean     40.4                              41.2
controller x mean (SRAM)            28.5 (1.7 to 18.4)                15.6 (31.6 to 48.4)
merge x mean                        182.0                             181.7
APB bank and settings x mean        40.7                              25.2
SRAM pin nets, engines 0/1/2 (um)   6,478 / 6,239 / 5,110             4,947 / 5,562 / 6,261
views, worst optimistic port        +55.2 ps (``scan_in[11]``, SS)    +8.1 ps (``scan_in[9]``, SS)
==================================  ================================  ================================

Unit positions are cell means in x on the final layout, in um. The SRAM pin nets are the
pin half-perimeter of the nets on the engines' SRAM data, address and control pins on
the final layout, where hold buffers beside the SRAMs split them
(``make unit-report STAGE=final``; the 1.0 figures from a rebuild of its layout at
4f61f6b, which gave the same 60,726 cells).

The wire fell by 1.0% and the power by 0.04 mW. The macro placement moved the pairs
under their engines, but the engines' logic spreads over 100 um or more in x in either
layout, and most of the wire is inside the engines, so the saving is small. Setup lost
87 ps at its worst path, which is a logic path inside engine 0 that the flow met without
repair; it is not a wire of the floorplan. The drop gained most: 1.02% of the supply on
``VSS``.

Not checked
-----------

* DRC ran on sign-off's sample of the die's windows, as its rule is.
* Figures through the SRAMs (timing, power, drop) rest on their typical-only view,
  derated 10%, and are estimates.
* The mutants check's control survivors 101 and 105 were not analysed.
* Each arrangement was placed with one seed.
