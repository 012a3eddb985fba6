Closing runs, release 1.2 and ECO 1
===================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 1bf090f rebuilt release 1.2 from its RTL, signed it off and ran the project's
checks on it, then applied ECO 1's patches to a copy, synthesized and mapped the change
onto 1.2's routed database, and signed off that layout with the same checks. The run took
48 min 36 s on 15 cores; the release's part took 1,331 s and the ECO's 1,585 s. Both
pass, with every project check. A first attempt at commit 88bbd98 is kept below: its ECO
layout failed two of the project's checks.

The commits between the two runs change no RTL and nothing of release 1.2's layout: the
DEF of both runs is the same file. They fix the ECO map's scan buffers, extract the
views on the whole metal stack, and rebuild the GDS and the views whenever the final
layout's content changes.

Release 1.2
-----------

Sign-off (figures as in the first attempt; same layout)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51858 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10157 wire_length_um=3.5843e+05 power_mw=45.116 period_ns=1.25 setup_slack_ns=0.068291
      hold_slack_ns=0.012051 timed_endpoints=67064 exceptions=14 excepted_endpoints=1956 max_delays_ns=1.25
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it::

    PASS signoff (818 s)
    PASS clock_trees (291 s)
    PASS vt_share (1 s)
    PASS straps (9 s)
    PASS scan_sim (10 s)
    PASS reset_sim (14 s)
    PASS views_check (17 s)
    PASS spares (11 s)

The release bars on the same layout, ``signoff run signoff/sbec.toml --release``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths of release 1.2 (unchanged from the first attempt):

=========  ======  ============  =====================================================================
mode       corner  slack (ps)    path
=========  ======  ============  =====================================================================
func       SS      +68.3         ``g_eng[2].u_eng.u_grouper.ahead[0]`` to ``ahead[15]``
func       FF      +12.1 (hold)  ``u_rc.event_bytes_sat[44]`` to ``event_bytes_sat[42]`` (SI)
func       FF      +15.7 (hold)  the worst ``scan_in`` port
shift      SS      +262.5        ``u_apb.committed[54]`` to ``u_cfg.pending_mark_three_quarters[21]``
=========  ======  ============  =====================================================================

The views, now extracted on the whole metal stack, read every port within 10 ps of
sign-off: worst +3.9 ps in setup at SS (``scan_in[11]``) and +7.4 ps in hold at FF
(``scan_in[1]``). The drop at the fixed alignment is 2.30% on ``VDD`` (engine 2's high
SRAM) and 1.83% on ``VSS``. The drop at the worst alignments was not run again for 1.2.

ECO 1
-----

Sign-off of the ECO layout::

    PASS  crossings    7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        6 of 6 items passed
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=98215 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10157 wire_length_um=3.6292e+05 power_mw=45.142 period_ns=1.25 setup_slack_ns=0.068291
      hold_slack_ns=0.012113 timed_endpoints=67082 exceptions=14 excepted_endpoints=1960 max_delays_ns=1.25
    SIGNOFF PASS sbec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in placement, base layers, ports, pins, pin order, outline and
the clock tree; the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are all 0, and sign-off counts 187 nets rerouted. ``synth_cells``
counts the ECO's own synthesis on five small masters without clock gates, against which
sign-off proves the edited netlist; the layout keeps 1.2's cells.

The project's own checks after it::

    PASS signoff (898 s)
    PASS clock_trees (371 s)
    PASS vt_share (1 s)
    PASS straps (13 s)
    PASS scan_sim (12 s)
    PASS reset_sim (14 s)
    PASS views_check (18 s)

The scan simulation traced 15,215 flops on 16 chains and shifted every chain through. The
reset simulation ran with ``rst_n`` held 32 ``clk`` cycles, as revision 0x02 asks. The
views read every port within 10 ps of sign-off: worst +3.5 ps in setup at SS
(``apb_paddr[9]``, which failed at +13.5 ps in the first attempt) and +7.6 ps in hold at
FF (``scan_in[1]``). The spare check is not run on the ECO layout, whose spares the change
has taken.

The release bars on the ECO layout, ``signoff run signoff/sbec_eco1.toml --release``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

First attempt, commit 88bbd98
-----------------------------

The same command at commit 88bbd98 (51 min 54 s) signed off both layouts, but two of the
project's checks failed on the ECO layout. What was found and fixed is in the run record
"ECO 1: IRQ_STATUS cleared by a write of 1, on metal only".

Release 1.2, first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51858 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10157 wire_length_um=3.5843e+05 power_mw=45.116 period_ns=1.25 setup_slack_ns=0.068291
      hold_slack_ns=0.012051 timed_endpoints=67064 exceptions=14 excepted_endpoints=1956 max_delays_ns=1.25
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it::

    PASS signoff (1015 s)
    PASS clock_trees (294 s)
    PASS vt_share (1 s)
    PASS straps (13 s)
    PASS scan_sim (10 s)
    PASS reset_sim (13 s)
    PASS views_check (14 s)
    PASS spares (11 s)

The release bars on the same layout, ``signoff run signoff/sbec.toml --release``:

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views, then extracted with the stack cut at M7, read every port within 10 ps of
sign-off: worst +7.4 ps in setup at SS (``apb_`` inputs) and +7.0 ps in hold at FF (``scan_in``). The drop at the fixed
alignment is 2.30% on ``VDD`` (engine 2's high SRAM) and 1.83% on ``VSS``. The drop at the
worst alignments was not run again for 1.2.

ECO 1, first attempt
~~~~~~~~~~~~~~~~~~~~

Sign-off of the ECO layout::

    PASS  crossings    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        6 of 6 items passed
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=98215 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10157 wire_length_um=3.6293e+05 power_mw=45.142 period_ns=1.25 setup_slack_ns=0.068291
      hold_slack_ns=0.012085 timed_endpoints=67082 exceptions=14 excepted_endpoints=1960 max_delays_ns=1.25
    SIGNOFF PASS sbec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``synth_cells`` counts the ECO's own synthesis on five small masters without clock
gates, against which sign-off proves the edited netlist; the layout keeps 1.2's cells.

The project's own checks after it::

    PASS signoff (868 s)
    PASS clock_trees (423 s)
    PASS vt_share (1 s)
    PASS straps (8 s)
    FAIL scan_sim (2 s, exit 2)
    PASS reset_sim (12 s)
    FAIL views_check (14 s, exit 2)

The two failures and what was done about them are in the run record "ECO 1:
IRQ_STATUS cleared by a write of 1, on metal only". The reset simulation ran with
``rst_n`` held 32 ``clk`` cycles, as revision 0x02 asks. The spare check is not run on
the ECO layout, whose spares the change has taken.

ECO 1's ``--release`` run was therefore not made on that layout.
