Release 1.3, revision 0x03
==========================

Release 1.3 folds ECO 1 into the RTL and restores the spare pool. The layout is the
whole flow on the revision 0x03 RTL, with the outline, core, pins, SRAM row, bump
alignment and grid of release 1.2, and the spare rule of 1.2 (specification, "Spare
cells", with the reasons for keeping it after ECO 1).

The RTL against release 1.2 (commit e4edcf1):

* ``IRQ_STATUS`` lives on the APB side alone, and the core sends its events as sets by a
  four-phase handshake, as ECO 1's patch did. The 0x01 event path (sticky core flags
  and their synchronizer) is gone.
* The core side of the event handshake and of the snapshot handshake is cleared by
  ``presetn`` as the core sees it, through a reset synchronizer of ``presetn`` in the
  ``clk`` domain that replaces the earlier ``apb_alive`` synchronizer. ``rst_n`` no longer
  cuts a set or a snapshot in flight, so its minimum is back at 8 ``clk`` cycles.
  ``snap_data`` has no reset (DR-28).
* ``ID[7:0]`` reads 0x03.
* Assertions hold the three crossing words stable over the two edges before they are
  taken, and the quantizer latency assertion skips a window that a core reset cut.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 706386d rebuilt every stage from the RTL, signed off the layout and ran the
project's checks on it, in 28 min 46 s on 15 cores (sign-off 1,261 s)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51803 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10121 wire_length_um=3.5552e+05 power_mw=45.155 period_ns=1.25 setup_slack_ns=0.13067
      hold_slack_ns=0.012454 timed_endpoints=67062 exceptions=14 excepted_endpoints=1948 max_delays_ns=1.25
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it all passed: clock trees (269 s), SLVT share, strap
shares and top layer, scan shift through all 16 chains, four-state reset, views read
back and spare cells. The views read every port within 10 ps of sign-off, worst +2.8 ps
in setup at SS and +5.8 ps in hold at FF. The coverage check ran the extra bench's eight
runs (interrupt, snapshot and ``sink_hold``), all passing, with 98.5% of lines and 96.7%
of branches. The record's figures were written to ``runs/signoff.csv``; the excepted
endpoints fell from 1,956 to 1,948 with the sticky flags' synchronizer.

``signoff run signoff/sbec.toml --release`` on the same layout::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants bar counts the design's own bench alone: 26 of 30 and 18 of 20
control (mutant 105 is caught only by the extra bench's ``sink_hold``).

First attempt
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit 10c7024 built the
same layout (the RTL has not changed since) and passed every check but one::

    FAIL  gatesim      0 of 24 items passed, 945 s
        fail synth/test=workload: fails from seed3: BENCH FAIL cycle 8: apb_irq 1 after a pclk edge at which the APB reset applies
    SIGNOFF FAIL sbec (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's gate-level runs start every variable at a random value, the bench's too. The
bench's follower of the APB reset synchronizer, new in this release, then came up as if
in reset, and checked ``apb_irq`` at the first ``pclk`` edge, while the bank's own
synchronizer needs three edges with ``presetn`` low. The follower now starts out of
reset, so it checks from the third edge, as the specification gives, and the other flags
and counters new in the bench start at zero (commits 9e8e5c6 and 706386d). The
design's own runs on RTL had passed, since they start from zero.

Before and after
----------------

From ``scripts/release_figures.py`` on the closing runs of 1.3 and of 1.2 (run record
"Closing runs, release 1.2 and ECO 1"). The 1.2 clock and engine figures are that
record's, because the project steps of its run were overwritten by the ECO's.

=================================  ===============================  ===============================
figure                             release 1.3                      release 1.2
=================================  ===============================  ===============================
cells at synthesis                 51,803                           51,858
placed cells, utilization          61,606, 63.7%                    61,902, 63.9%
setup at SS (func)                 +130.7 ps                        +68.3 ps
hold at FF (func)                  +12.5 ps                         +12.1 ps
hold at the ports (FF)             +15.3 ps                         +15.7 ps
shift setup at SS                  +315.8 ps                        +262.5 ps
routed wire                        355,524 um                       358,433 um
vias                               591,628                          592,376
power: logic                       3.43 mW                          3.45 mW
power: clock                       4.74 mW                          4.68 mW
power: SRAM views                  15.99 mW                         15.99 mW
power: SRAM budget                 21.00 mW                         21.00 mW
power: total                       45.16 mW                         45.12 mW
drop VDD / VSS                     2.30% / 1.85%                    2.30% / 1.83%
``clk`` insertion / skew at SS     279.1 / 41.9 ps                  269.1 / 42.2 ps
engine means (placement)           78.9, 117.3, 153.4 um            84.7, 114.2, 154.8 um
spares' worst reach                16.1 um                          16.1 um
views, worst optimistic port       +2.8 ps setup, +5.8 ps hold      +3.9 ps setup, +7.4 ps hold
=================================  ===============================  ===============================

Setup improved by 62 ps. The worst path of 1.2 lay inside engine 2's group former
(``ahead[0]`` to ``ahead[15]``), and 1.3's lies inside engine 1's binarizer
(``index[1]`` to ``level_string[25]``). The RTL of neither changed, so the gain is the
placement's, which moved with the netlist change; it is not a design margin to count on.
The cell count fell by 55 at synthesis: the sticky
flags and their synchronizer went, the handshake came in, and the snapshot word lost
its reset. Engine 0's cell mean moved 5.7 um west, still over its own pair, without any
change to the placement's shift between the two spreads.

Power. Sign-off's power is the logic's and the clock's from the workload's activity,
plus each SRAM's power as its Liberty view gives it, plus the specification's 3 mW an
SRAM as a budget (limits, ``power.macro_mw``). The typical view charges its clock pin
1.345 pJ at each edge of ``clk`` whether or not the SRAM is selected, which gives 2.15
mW an SRAM at 800 MHz, and 0.13 mW of leakage. The static drop is computed at the total.
``python3 scripts/power_split.py --signoff build/signoff/full`` prints the split.

Not run
-------

* Scan capture patterns (DR-26): the flow makes none.
* The interrupt and snapshot runs on netlists: sign-off's gate-level runs take the
  twelve case runs only.
* The engine hang of DR-31 stays in the RTL; ``sink_hold_long`` fails on it and is open
  in ``signoff/pending``.
