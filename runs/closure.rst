Closing run: 1.5:1 die, fullness case, SIGNOFF PASS
====================================================

Three changes came after the first full pass (run 3 of the first full pass record), and
the closing run took them from a clean clone with an empty ``build/``:

* The die is 1.5:1. The core stayed as frozen (188.838 x 125.820 um at 1.728, 2.160);
  the die grew from 192.294 to 195.210 um in x, all of it in the east margin, so the
  bump lattice and the feed points did not move. ``make check-floorplan`` now holds
  the die to 1.5:1 within a site and a row; it failed on the old die::

      FAIL outline: die 192.294 x 130.140 um is 1.4776:1, not 1.5:1

* Mutants. Survivor 2 inverts bit 0 of the judged fullness in every cycle (read from
  the mutated netlist, not a reset value as first listed). The ``fullness`` run puts
  the fullness exactly on ``MARK``/2, ``MARK``/2 + ``MARK``/4 and ``MARK`` and checks the
  quantizers that follow; on a hand-made copy of the mutant the bench failed with
  ``qp_ for slice 0 row 1 pass 1: seen 21; base 20, expected qp 20 (F 384)``.
  Survivor 20 turned out equivalent and survivor 30 unreachable; both are listed with
  their reasons in the verification plan.
* The views hold the shift-mode SDC, and ``make signoff`` reads the views back at a
  one-instance top (run record "Hand-off views read back at the top").

The run: ``make signoff SIGNOFF_ARGS=--record`` at commit 306e986, 22 min 13 s on 15
cores, of which the flow to the views took 1 min 50 s and the sign-off command 895 s.
Sign-off::

    PASS  slack        36 of 36 items passed, 273 s
    PASS  drc          3 of 3 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 860 s
    PASS  ir           2 of 2 items passed, 866 s
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51781 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10017 wire_length_um=3.4781e+05 power_mw=44.457 period_ns=1.25 setup_slack_ns=0.15712
      hold_slack_ns=0.004554 timed_endpoints=66856 exceptions=14 excepted_endpoints=1956 max_delays_ns=1.25
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it::

    PASS clock_trees (275 s)
    PASS vt_share (1 s)
    PASS straps (11 s)
    PASS scan_sim (10 s)
    PASS reset_sim (14 s)
    PASS views_check (17 s)

``record`` is not applicable in this run because it wrote runs/signoff.csv.

Worst paths
-----------

=========  ======  ===========  ========================================================================
mode       corner  slack (ps)   path
=========  ======  ===========  ========================================================================
func       SS      +157.1       ``g_eng[1].u_eng.u_bitout.repeat_left[13]`` to ``u_bitout.tail[29]``
func       SS      +161.6       ``g_eng[0].u_eng.u_bitout.repeat_left[5]`` to ``u_bitout.tail[29]``
func       SS      +162.8       ``g_eng[1].u_eng.u_bitout.repeat_left[13]`` to ``u_bitout.tail[28]``
func       FF      +4.6 (hold)  ``scan_in[0]`` to ``u_rc.u_ram.read_data[27]`` (SI)
shift      SS      +340.5       ``u_apb.committed[54]`` to ``u_cfg.mark_three_quarters[17]``
                                (``set_max_delay`` 1.25 ns of the settings crossing)
shift      SS      +4,408       ``qp_ready`` to the controller's clock gate, the worst ``clk`` path
=========  ======  ===========  ========================================================================

The three worst setup paths run from the bit output stage's outstanding-bit count to
the tail that a byte carries out, 32 cells deep with 22 of them SLVT, after 251 ps of
clock insertion. The worst hold is a scan input's budget path into the first flop of a
chain: the port counts from the mean register arrival (114.1 ps at FF), and that
flop's clock arrives 29.5 ps later. The same path is the worst hold in both modes.

Static drop at both alignments
------------------------------

==============================  ==========  ==========
alignment                       VDD         VSS
==============================  ==========  ==========
fixed by the integration notes  2.33%       2.77%
worst (grid 36 um north)        6.65%       3.20%
==============================  ==========  ==========

The worst alignment came from ``signoff run signoff/sbec.toml -D bumps=worst --only
ir`` on the same layout, for information; it is over 3%, which is why the notes fix
the block's origin against the bump grid.

Before and after
----------------

===============================  ================================  ================================
figure                           first full pass, run 3            closing run (306e986)
===============================  ================================  ================================
verdict                          SIGNOFF OPEN (mutants)            SIGNOFF PASS
die (um)                         192.294 x 130.140 (1.478:1)       195.210 x 130.140 (1.500:1)
die area (um2)                   25,025.1                          25,404.6
setup WNS at SS (ps)             +92.8                             +157.1
hold WNS at FF (ps)              +10.8                             +4.6
cell area (um2)                  9,973                             10,017
wire length (um)                 349,202                           347,814
power, workload at TT (mW)       44.8 (estimate)                   44.5 (estimate)
drop VDD / VSS, aligned          2.34% / 2.79%                     2.33% / 2.77%
drop VDD / VSS, worst alignment  6.67% / 3.21% (trial run)         6.65% / 3.20%
mutants, all / control           25 of 30 / 18 of 20               26 of 30 / 18 of 20
coverage, lines / branches       98.3% / 96.5%                     98.3% / 96.5%
SLVT share                       2.6%                              3.9%
M6 / M7 strap tracks             19.6% / 17.9%                     19.6% / 17.9%
clk tree skew at SS              39.0 ps                           47.1 ps (bound 62.5)
port register skew at SS         8.9 ps                            16.8 ps (bound 62.5)
===============================  ================================  ================================

The wider die moved the east pins 2.9 um east and the placement started from a
different die, so paths moved. Setup gained 64 ps. Hold at the scan inputs lost 6 ps,
so the block hands over only 4.6 ps above the 8 ps uncertainty there; the views
read-back shows that a top-level reading of the views sees 33 ps more on those inputs
than sign-off, and the integration notes say so.

Not checked
-----------

* DRC ran on sign-off's sample of 56 of the die's 280 windows, as its rule is.
* Figures through the SRAMs (timing, power, drop) rest on their typical-only view,
  derated 10%, and are estimates.
* The mutants check's control survivors 101 and 105 were not analysed.
