Release 1.4
===========

Release 1.4 mends the engine stop of DR-31 at its cause and gates each SRAM's clock by its
own access. The layout is the whole flow on the new RTL with the outline, core, pins, SRAM
row, bump alignment, grid and spare rule of release 1.3. ``ID[7:0]`` still reads 0x03,
because the testbench, fixed at release 1.3's content, requires 0x03 in every run
(``signoff/pending``, row ``revision_id``).

The RTL against release 1.3 (commit d1fd726):

* The engine's group former reads the row descriptor only in the code state (DR-31), and
  assertion ``a_bin_in_pass`` holds that the coder takes a bin only there (its first form
  checked a ready, DR-32).
* ``sbec_sram`` gates its macro's clock with the macro's chip enable. The tree stage makes
  the seven gates ``ICGx4`` as they join the tree (DR-33).
* The intake always sends a row's first descriptor (DR-35), and the controller counts a
  slice's frame end as its switch to pending settings only once (DR-36). Both were found by
  the new boundary cases.
* The intake's level and record registers and the store bus's column fields load only with
  a beat or a command, so synthesis gates their clocks.

DR-31 on both releases
----------------------

``sink_hold_long`` on the release 1.3 RTL with only the new assertion added (Verilator,
seed 1, the simulator's stop on errors lifted)::

    [1323000] %Error: sbec_engine.sv:441: Assertion failed in sbec_tb.dut.g_eng[1].u_eng.a_bin_in_pass:
      engine 1: a bin was coded outside the engine's coding pass, in state 3
    BENCH FAIL cycle 101999: no transfer on any port for 100000 cycles with rows outstanding

Engine 1 codes the next row's zero groups in the wait state, their bits stay in the bit
tail, and the engine never starts the row. On release 1.4 the run passes, and so does every
other run with the assertion in place. The new cases on both (verification plan, section
"Release 1.4: the row boundary")::

    case                 release 1.3                                        release 1.4
    boundary_engines     BENCH FAIL cycle 106999: no transfer on any port   pass
    boundary_short       BENCH FAIL cycle 104999: no transfer on any port   pass
    boundary_one_beat    BENCH FAIL cycle 101999: no transfer on any port   pass
    boundary_settings    BENCH FAIL cycle 102999: no transfer on any port   pass
    history_switch       BENCH FAIL cycle 1950: qp_ for slice 1 row 2 pass  pass
                         1 (judge 1947..1947): seen 44; base 35, expected
                         qp 35 (F 896)
    boundary_reencode    BENCH FAIL cycle 1099: bs_ tuser[0]: slice 2 row   the same (listed miss)
                         1 re-encoded after its verdict

``boundary_one_beat`` stops on 1.3 without the assertion firing. Its all-zero row of one
beat ends with the descriptor of the row before, and the intake, which sent a descriptor
only when it changed, never opened the row in the store (DR-35). ``boundary_reencode``
fails on a check of the fixed testbench that takes the ``rq_`` beats and the discarded
word's ``tuser[0]`` as two verdicts when the ``rq_`` beats come first, an order the
interface leaves free.

The throughput run gives 945 per mille on both releases. Zero groups formed before a row's
start had always been discarded by that start, so holding the group former to the code
state costs nothing.

Mutant 105 now survives sign-off's draw, since no bin can wait at a pass start. The proof
``engine`` in tools/proofs (``make -f tools/sim.mk proofs``, k-induction, 2 s) shows that
an engine holds no bin at any pass start, from zero with free inputs and the store's and
controller's guarantees as assumptions, so the mutant changes no output. It passes with the
mutated coder as well, and fails when its property is made false or the word assumption is
dropped.

First layout of the change
--------------------------

Sign-off on the first layout (``ICGx1`` at each SRAM, the first form of the assertion)
failed bench, coverage and electrical::

    fail slew/func/SS: 7 pins over; worst g_eng[2].u_eng.u_store.u_ram_lo.u_icg.u_cell/GCLK 0.3837 ns (at most 0.32)
    fail run/test=workload: %Error: sbec_engine.sv:448: Assertion failed in sbec_tb.dut.g_eng[0].u_eng.a_bin_in_pass:
      engine 0: a bin was coded outside the engine's coding pass, in state 0

The reviewer measured the same layout: the gates' clock pins arrived at 210 to 221 ps and
the macros at 406 to 421 ps, against registers at 237 to 264 ps. The tree stage now makes
the gates ``ICGx4``, which the Liberty tables give an edge of about 80 ps at SS into the
25 fF pin. On the next layout every electrical item passed, and on the closing layout the
worst slew at any clock pin is 84.8 ps at SS.

A second practice run passed every sign-off check but the record, whose figures had not
been renewed, and failed the views read-back: the project's clock-tree step had rebuilt the
layout from an RTL edit made during the run, so views and sign-off came from different
layouts. The closing run below starts from a clean clone.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 56c8273 rebuilt every stage from the RTL, signed off the layout and ran the
project's checks on it, in 25 min 56 s on 15 cores (sign-off 1,104 s)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles=11206 bench_bin_rate_pm=945 synth_cells=51575 die_area_um2=25405 core_area_um2=23760
      cell_area_um2=10154 wire_length_um=3.5792e+05 power_mw=29.691 period_ns=1.25 setup_slack_ns=0.10811
      hold_slack_ns=0.010692 timed_endpoints=67294 exceptions=14 excepted_endpoints=1948 max_delays_ns=1.25
    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it all passed: clock trees (268 s), SLVT share, strap shares
and top layer, scan shift through all 16 chains, four-state reset, views read back and spare
cells. The views read every port within 10 ps of sign-off, worst +3.2 ps in setup at SS and
+6.9 ps in hold at FF. The coverage check ran the extra bench's fourteen runs, all passing,
with 98.5% of lines and 96.8% of branches (98.3% and 96.6% by the design's own bench).
Mutants: 26 of 30 and 18 of 20 control; 101 and 105 survive and are settled by the proofs.

``signoff run signoff/sbec.toml --release`` on the same layout, in 20 min 6 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants bar counts the design's own bench alone: 26 of 30 and 18 of 20
control, the same as with the extra bench.

Before and after
----------------

From ``scripts/release_figures.py`` on the closing runs of 1.4 and of 1.3 (run record
"Release 1.3, revision 0x03"), and ``make clock-power`` on each run's sign-off folder:

=================================  ===============================  ===============================
figure                             release 1.4                      release 1.3
=================================  ===============================  ===============================
cells at synthesis                 51,575                           51,803
placed cells, utilization          61,785, 63.8%                    61,606, 63.7%
setup at SS (func)                 +108.1 ps                        +130.7 ps
hold at FF (func)                  +10.7 ps                         +12.5 ps
hold at the ports (FF)             +19.9 ps                         +15.3 ps
bin rate (throughput run)          945 per mille                    945 per mille
shift setup at SS                  +244.0 ps                        +315.8 ps
routed wire                        357,916 um                       355,524 um
vias                               591,661                          591,628
power: logic                       2.94 mW                          3.43 mW
power: clock tree and gates        4.40 mW                          4.74 mW
power: SRAM views                  1.35 mW                          15.99 mW
power: SRAM budget                 21.00 mW                         21.00 mW
power: total                       29.69 mW                         45.16 mW
clock power: tree buffers          3.49 mW                          3.88 mW
clock power: gates                 0.91 mW                          0.86 mW
clock power: flop clock pins       1.59 mW                          2.09 mW
clock power: SRAM clock pins       0.44 mW                          15.06 mW
clock power: total                 6.43 mW                          21.89 mW
SRAM clock share, engine 0         5.8% (both halves)               100%
SRAM clock share, engine 1         2.0%                             100%
SRAM clock share, engine 2         2.1%                             100%
SRAM clock share, controller       0.6%                             100%
drop VDD / VSS                     1.48% / 1.41%                    2.30% / 1.85%
``clk`` insertion / skew at SS     264.4 / 41.9 ps                  279.1 / 41.9 ps
engine means (placement)           88.8, 109.1, 155.4 um            78.9, 117.3, 153.4 um
spares' worst reach                16.2 um                          16.1 um
views, worst optimistic port       +3.2 ps setup, +6.9 ps hold      +2.8 ps setup, +5.8 ps hold
=================================  ===============================  ===============================

Power. The SRAMs' typical view charges 1.345 pJ at each edge of its clock pin. Gated, a
macro's clock runs only in the cycles in which it reads or writes, 0.6% to 5.8% of the
workload's cycles, so the views fall from 15.99 to 1.35 mW, of which 0.90 mW is leakage.
Sign-off's power follows the gated clock, because its workload activity is taken at every
pin of the final netlist. The clock-gated intake and bus registers took the flops' clock
pins from 2.09 to 1.59 mW. The clock parts are the project's own split of the same
activity (``make clock-power``): sign-off's clock figure is the tree and the gates alone,
and the flops' and SRAMs' clock pins sit in its sequential and macro figures. The drop
fell with the SRAMs' power, since each SRAM is taken to draw its view's power at its own
position. The 21 mW budget of the specification stays on top.

The registers on the free clock that load in at most 10% of cycles now take 0.63 mW over
679 flops. The largest are each engine's context initial values (42 flops, 41 uW each),
the intake's copy of the free pointers (25 uW) and the controller's fullness and its held
copy (23 uW each). Each would need an enable of its own for a few tens of microwatts, so
they stay on the free clock.

Setup fell by 23 ps. The worst path lies inside engine 0's coder (``sum_shift[0]`` to
``chunk_bits[11]``), whose RTL did not change, so the difference is the placement's. Hold at FF is +10.7 ps. Shift setup fell
by 72 ps and stays large.

Extra bench on the netlist
--------------------------

``make netlist-extra NETLIST_SIM_NETLIST=<closing run>/sbec/final/sbec.v`` ran the extra
bench's fourteen runs on the closing netlist, in two states from zero, four at a time, in
42 min 33 s. All passed, and the copy with ``IRQ_STATUS`` bit 0 tied failed as it must
(``BENCH FAIL cycle 119: irq_clear, before any event: IRQ_STATUS 0001, expected 0000``).
On the release 1.3 netlist ``sink_hold_long`` and the four boundary cases stopped at the
watchdog and ``history_switch`` failed on its quantizers, as on the 1.3 RTL.

Not run
-------

* Scan capture patterns (DR-26): the flow makes none.
* The first row of a case with one or two beats reads ``SNAP_ERR_COUNT`` 0 where the bench
  expects 1, on both releases. Its cause was not found.
