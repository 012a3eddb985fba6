Release 1.6, 1 GHz speed grade
==============================

Release 1.6 is one layout that signs off at 800 MHz (``sbec``, the specification's
limits) and at 1 GHz (``sbec_1g``, the 1 GHz grade's limits). The outline, SRAM places,
pins, bumps, grid, regions and spare rule are release 1.5's. The flow builds the layout
to the 1 GHz constraints (``SPEED_GRADE = 1000``), and each grade's sign-off judges the
same netlist, DEF and GDS. The path classes that decided the RTL changes are in the run
record "1 GHz speed grade".

* Constraints: each mode's SDC takes the core period and the ``clk`` port budgets from
  ``SPEED_GRADE``. The 800 MHz values are release 1.5's. At 1 GHz the crossing and reset
  bounds are 1.0 ns and the scan ports in ``func`` keep 500 ps.
* RTL: register stages and restructuring off the bin loop, and the bin loop's table
  reads moved ahead of the bin, each for a class of the run record "1 GHz speed grade".
  ``ID[7:0]`` reads 0x06.
* Flow: the layout is built and repaired at 1.0 ns. The hand-off views give an SDC and a
  Liberty view for each grade, and ``make signoff`` runs both configurations.

Attempts
--------

P0 and I1 ran the whole flow to GDS and were timed by sign-off (``--only timing``, own
output folders); I2 and the closing run are whole ``make signoff`` runs from clean
clones. Flow slack is the route stage's own figure at SS.

=====  =============================  ==========  ========  =========  ========  ========  =======
run    RTL and flow                   placed      flow      sign-off   sign-off  cells     SLVT
                                      WNS (ps)    routed    1 GHz SS   800 MHz   placed
                                                  (ps)      (ps)       SS (ps)
=====  =============================  ==========  ========  =========  ========  ========  =======
P0     release 1.5's RTL, flow at     -73.1       +85.0     +95.5      +283.0    61,260    7.0%
       1 GHz (commit 1a19ab4)
I1     every unit's change (commit    +1.2        +54.4     +63.3      +299.7    70,337    9.1%
       8c325b9)
I2     I1 without the byte cut, SRAM  not kept    +71.9     not run    +303.5    66,687    7.7%
       gates one buffer up, the
       queue change (11551d2)
F0     I2 with the west units taken   not kept    +89.9     +110.1     +285.9    63,645    7.4%
       back (bf30692)
F      F0 with a port hold margin of  not kept    +28.6     +31.6      +222.5    64,460    8.4%
       60 ps (17b330b), the closing
       run
=====  =============================  ==========  ========  =========  ========  ========  =======

* P0. Synthesis and repair at 1.0 ns closed release 1.5's RTL without a change: every
  class of "1 GHz speed grade" came to +95 ps or more at sign-off, with 641 more placed
  cells and 4,275 SLVT cells. Its worst path was the controller's quantizer select
  (``u_rc.hold_cx`` to ``u_rc.current_qp``, +94.9 ps with the flow's timer on sign-off's
  parasitics). At placement it missed by 73.1 ps on the core reset's fanout, which
  repair buffers.
* I1. With the RTL changes every register-to-register class lay at +114 ps or more. The
  worst path was the ``bs_tready`` input into the merge's clock gates (+67.7 ps, flow
  timer on sign-off's parasitics), a port class that no RTL change touched: the gates'
  clock pins are 67 ps earlier than the registers' mean arrival, from which the 625 ps
  budget counts. Its whole sign-off (``SIGNOFF PASS sbec``) failed three project checks:
  the tree's skew at SS was 55.6 ps against the 50 ps of 5% of 1.0 ns, with the SRAMs
  latest (DR-50); the views read ``qp_ready`` 10.3 ps better than sign-off (DR-51); and the
  extra bench on the netlist found no runs, since they had moved into an included file.
  At 1 GHz the extra bench's ``irq_clear`` failed, which is the locked bench's own limit
  (verification plan, "Release 1.6: the 1 GHz grade"), and is listed in ``tb/pending``.
* I2. ``SIGNOFF PASS sbec`` with every project check, wire 338,152 um, 29 of 30 and 18
  of 20 mutants. The layout's cells had grown by 5,427 over P0 (3,450 at synthesis), and
  CI's floorplan check failed: the fixed outline's starting utilization was 57.74%, over
  the specification's 56% by more than the one point that it allows. The west units'
  changes, which cost 218 um2, were taken back (below).
* F0. ``SIGNOFF PASS sbec`` with every project check, 56.64% at the floorplan, 1 GHz
  timing +110.1 ps. Sign-off read ``scan_in[0]`` to its chain's first flop (a spare flop)
  at +6.1 ps of hold at FF, under the +10 ps that every port must keep; the flow's own
  estimate of that path was +36.7 ps after its port hold pass to 30 ps (DR-53).
* F, the closing run. The port hold margin is 60 ps: every port keeps +40.4 ps at FF.
  The hold buffers on the input ports take setup from them, so the 1 GHz grade's worst
  path is now ``qp_ready`` into a clock gate of the controller (+31.6 ps), whose clock pin
  is 78 ps earlier than the registers' mean arrival.

RTL changes
-----------

Each change names its class from "1 GHz speed grade". Cells are the unit's cells at
synthesis (flow at 1 GHz) before and after the change, and slack is the class's worst at
placement with ideal clocks, before (release 1.5's RTL) and after the change, on the
change's own placement. One placement of the same netlist varies by 30 to 60 ps on
these classes, so single figures carry that spread.

Kept in the release:

.. list-table::
   :header-rows: 1

   * - class
     - change
     - cells (unit)
     - slack at placement (ps)
   * - coder low window
     - The window adds only its 9 bits with a registered one-hot shift; the bits above
       and the window's carry are summed a stage later; the bypass product is
       registered apart; the row's bit count starts at 16 and steps its upper bits ahead
     - engine 11,050 to 11,030, flops 3,382 to 3,442
     - ``add_shift`` to ``sum_term`` +17.0 to over +150; ``sum_shift`` to ``chunk_bits``
       +10.3 to +80.8 (``upper_*`` to ``chunk_bits``)
   * - bit output (FIFO)
     - The output FIFO registers full and valid from both pop outcomes, and reads
       through a one-hot pointer
     - engine +50
     - ``count`` to ``count`` +4.9 to +134
   * - binarizer level string
     - One-hot level select; a level above two gets its remainder code the cycle after
       its load, while its first two context-coded bins go out
     - engines 11,184 / 10,907 / 11,049 to 10,679 / 10,933 / 10,708 (with the group
       former, decoder and store)
     - -12.8 to +412.1; new ``level_magnitude`` to ``level_string`` +116.9
   * - group former position
     - The limit compared as group number plus slot, the next position picked from a
       prepared group plus one, a record after a zero fill adjusted in one pending
       cycle, the long-run flag registered with the run
     - (as above)
     - ``position`` to ``ahead`` +43.1 to +187.4; ``row_beats`` to ``position`` +70.0 to
       +210.8; ``ahead`` to ``current_run`` +52.4 to +797.4
   * - store read to record decoder
     - The decoder registers the signed level and forms the magnitude behind it; the
       store's read request and drain test come from compares prepared beside the bus
       decode
     - (as above)
     - +87.4 to +347.8
   * - forwarded state, state write
     - Both successor states of the current context are held; the LPS flag and the
       state after the bin are set as the item loads; the write data has a register of
       its own
     - engine flops 3,382 to 3,431 with the read ahead
     - forwarded lookup +4.9 to +68.3; state write +22.2 to over +120
   * - context read ahead
     - A next-item register: the context is read as an item enters it and the LPS
       ranges are looked up in the next cycle, with forwarding at both steps; the
       context file reads by two eight-way selects; the quarter is held one-hot and
       each quarter's subtraction has its borrows looked ahead
     - engines 11,555 / 11,564 / 11,388 with the loop changes
     - -28.5 to over +120 (read), +55.2 from the new register; the range loop +62.9 to
       +47.1
   * - ``qp_ready`` input (views)
     - The quantizer queue's next state is formed for both outcomes from registers and
       ``qp_ready`` selects last (design review DR-51)
     - controller 4,774 to 4,753 (670.9 um2)
     - the input's path from 10 cells to one select

The bin loop took three attempts, each judged at placement. Holding both successor
states took the forwarded lookup and the state write off the second table; the
next-item register put the context file's select and the LPS table in different
cycles; setting the LPS flag and the state after the bin as the item loads, with a
one-hot quarter and borrows looked ahead, made the state write and the lookup start
from flops. The range recurrence did not fail on release 1.5 and stays one cycle; what
limits it now is the quarter select and the renormalization select after the
subtraction (about 330 ps) and the range register's fanout.

Taken back before the closing run:

* Bit output tail and stall: bytes cut on a registered decision behind a two-byte queue,
  with an input stage that split off each chunk's carry (+700 cells an engine). It lost a
  carry while the stream sink held the engine. A case written for a surviving mutant,
  ``sink_hold_stall`` (slice 0 stalls among repeated contexts while slice 1 holds the
  sink), ends two of its 64 rows with a byte one below the reference on it and passes on
  release 1.5's byte cut; the tests bisected it to that one change. The case stays in the
  extra bench and CI.
* West units (rate controller, settings crossing, intake): the judged slice picked a cycle
  ahead, each slice's quantizer base formed in parallel with a one-hot clip, the fullness
  sums and compares for each start value with prefix carries, ``MARK`` plus ``DRAIN`` as a
  register, sets held clipped, the intake's queue counts stepped for both outcomes. They
  took the quantizer select from -61.9 to +6.9 ps at placement and the fullness loop from
  +12.2 to +31.7, but cost 218 um2 of cells (controller 674 to 829 um2), and with them the
  fixed outline's starting utilization was 57.7% (run I2), over the specification's 56% by
  more than the one point that ``make check-floorplan`` allows. Repair closes these classes
  at 1 GHz without them (P0: the quantizer select +94.9 ps, the fullness +117.7 ps).

The requantizer's class (-2.7 ps on the routed 1.5 layout) took no RTL change: two
changes that computed both halves of a word in parallel cost 716 cells for no gain that
one placement could show, and were left out. Repair closes it (over +200 ps in P0).

Cycle figures
-------------

* An item codes one cycle later after the binarizer (the next-item register).
* A row's bytes reach the packer one cycle later after its last bin (the window's upper
  stage), so ``bs_`` words leave two cycles later than in release 1.5 against the same
  levels (port trace of the coincident and throughput runs).
* Unchanged: ``end_valid`` one cycle after the terminating bin with the row's bytes; the
  first ``qp_valid`` 5 cycles after a row's last bin and the k-th coincident one after
  4 + k, at most 8 for four engines; the history read of three cycles.
* ``bench_bin_rate_pm`` is 944 (945 in release 1.5), from the throughput run.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty ``build/`` at
commit 17b330b took 35 min 40 s::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sbec_1g (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars of the 800 MHz grade on the same layout, ``signoff run signoff/sbec.toml
--release`` (11 min 28 s), gave ``SIGNOFF PASS sbec: 29 passed`` with the record 17 of 17.
The 1 GHz grade's bars were not run, since they cannot pass while two rows are open.

All 9 project steps passed on the 800 MHz grade (clock trees, SLVT share, straps, scan
shift, four-state reset, the extra bench's 27 runs on the routed netlist from X, views read
back, spare cells), and the 1 GHz grade's views read back. The 1 GHz grade is open on the
two rows of ``tb/pending``: the extra bench's ``irq_clear`` run, which the locked testbench
times for 8 ``clk`` cycles in a ``pclk`` cycle, fails at 1.0 ns, so coverage and mutants
are not judged at that grade. ``make check-floorplan`` gives 56.64% at the floorplan and
99.9%, 99.8% and 99.7% of each engine in its region.

Worst paths:

=====  =====  ===========  ==============================================================
grade  check  slack (ps)   path
=====  =====  ===========  ==============================================================
800    setup  +222.5 (SS)  ``scan_in[10]`` to ``u_store.u_ram_hi.read_data[56]`` (SI) of
                           engine 1
1000   setup  +31.6 (SS)   ``qp_ready`` to ``u_rc.clockgate$_64`` (enable)
both   hold   +12.0 (FF)   ``u_store.word_slot[0][83]`` to ``u_grouper.fill_magnitude[12][7]``
                           (SI) of engine 1
=====  =====  ===========  ==============================================================

From ``scripts/release_figures.py`` on the closing runs of 1.6 and 1.5 (commit 4e3531f):

=================================  =================  =================  =================
figure                             1.6 at 800 MHz     1.6 at 1 GHz       release 1.5
=================================  =================  =================  =================
cells at synthesis (flops)         53,175 (15,514)    same               51,709 (14,986)
placed cells, utilization          64,460, 65.2%      same               60,619, 63.3%
setup at SS / FF                   +222.5 / +418.2    +31.6 / +185.0     +125.6 / +419.8
hold at SS / FF                    +33.5 / +12.0      same               +35.0 / +11.2
hold at the ports (FF)             +40.4              same               +19.9
shift setup at SS                  +517.2             +267.2             +393.9
routed wire, vias                  335,340 um,        same               340,526 um,
                                   594,252                               592,525
power on the workload at TT        30.03 mW           37.22 mW           29.83 mW
(estimate)
drop VDD / VSS                     1.42% / 1.39%      1.77% / 1.73%      1.41% / 1.42%
``clk`` insertion / skew at SS     254.1 / 41.8 ps    same tree          262.2 / 44.0 ps
SLVT share                         8.4%               same               3.6%
spares, worst distance             724, 15.9 um       same               724, 16.0 um
views, worst optimistic port       +3.4 (setup),      +3.4 (setup),      +3.0 (setup),
                                   +7.3 (hold) ps     +7.3 (hold) ps     +7.7 (hold) ps
bin rate                           944                944                945
quantizer latency                  5 cycles, 4 + k    same               5 cycles, 4 + k
=================================  =================  =================  =================

Slack figures are in ps. The power at 1 GHz is higher by the clock (logic 3.97 against
3.21 mW, clock tree and gates 5.55 against 4.47 mW) and by the SRAMs' 3.75 mW budget
(26.25 against 21.00 mW). Figures that went worse against release 1.5, each within its
limit: the cells (+1,466 at synthesis from the RTL changes, +3,841 placed with repair at
1.0 ns), the vias (+0.3%), the power at 800 MHz (+0.20 mW, in the logic's own cells), the
SLVT share (from repair at 1.0 ns), the ``VDD`` drop at 800 MHz (+0.02 points) and the
views' setup figure (+0.4 ps). The bin rate is one per mille lower, from the next-item
register at each row's start.

Both grades signed off
----------------------

The 1 GHz grade stayed open at 17b330b on the testbench, not on the design. The bench
took any ``pclk`` other than 8 ``clk`` periods for a drifting one, so at 1.0 ns its
steering runs retried their writes at neighbouring edges and the first of them fell
before the row ("write started late"), and the idle crossing folded 10 phases into 8 ("6
of the 8 clk phases"). Sign-off's coverage and mutant logs of that run also show the
three runs on a 10.020 ns ``pclk`` failing at 409.51 ns, where a ``pclk`` edge meets a
``clk`` edge (DR-57); they had not passed at 1 GHz.

The bench now follows the clock ratio (verification plan, "Release 1.6 at both grades").
Its runs at 1.0 ns on the routed netlist then showed the sweeps across a crossing ending
early: ``irq_reset`` at 10.030 ns failed with "did not reach every distance from 0 to 3
clk edges and both outcomes" (DR-56), and the sweeps were scaled by the ratio. A review
of the bench's diff found the steering floor loosened and no check of the ratio (DR-54,
DR-55), and the full ``irq_reset_race`` run reached the watchdog at 1.0 ns, which now
scales too. At 1.25 ns each of the 27 extra runs prints what it printed at b40025c. The
RTL, constraints and flow are unchanged.

A first whole run at 0edfc5d gave ``SIGNOFF PASS`` for both grades; it was repeated after
the watchdog change, and the closing run is that repeat.

Closing run: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty
``build/`` at commit f921826, in 37 min 44 s::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step passed at both grades, the extra bench's 28 runs on the routed netlist
from X among them, at 1.25 ns and at 1.0 ns, each with its bad netlist failing as it must.
``runs/signoff.csv`` came out unchanged.

The release bars on the same layout, each with its own output folder::

    signoff run signoff/sbec.toml --release      SIGNOFF PASS sbec: 29 passed (11 min 54 s)
    signoff run signoff/sbec_1g.toml --release   SIGNOFF PASS sbec_1g: 29 passed (11 min 46 s)

Both passed their record of 17 items.

From ``scripts/release_figures.py`` on the closing run:

===============================  ==================  ==================  =================
figure                           800 MHz             1 GHz               17b330b
===============================  ==================  ==================  =================
cells at synthesis               53,175              53,175              same
placed cells, utilization        64,460, 65.2%       64,460, 65.2%       same
setup at SS                      +222.5 ps           +31.6 ps            same
hold at FF                       +12.0 ps            +12.0 ps            same
hold at the ports (FF)           +40.4 ps            +40.4 ps            same
shift setup at SS                +517.2 ps           +267.2 ps           same
routed wire, vias                335,340 um,         same                same
                                 594,252
power on the workload at TT      30.03 mW            37.22 mW            same
(estimate)
drop VDD / VSS                   1.4249% / 1.3859%   1.7696% / 1.7251%   same
``clk`` insertion / skew at SS   254.1 / 41.8 ps     same tree           same
spares, worst distance           15.9 um             15.9 um             same
bin rate                         944                 944                 same
coverage, lines / branches       98.7% / 98.1%       98.7% / 98.1%       800 MHz only
mutants, all / control           28 / 30, 19 / 20    28 / 30, 19 / 20    28 / 30, 18 / 20
===============================  ==================  ==================  =================

No layout figure moved, as none could: the layout is built from the same RTL,
constraints and flow. The control mutants rose by mutant 102, which the case
``sink_hold_stall_engines`` catches.

Not run or not met: ``make sim-bad`` fails on its acknowledge copy, which the crossing
runs do not tell apart (a listed miss); the bench refuses ratios other than the two
grades, so no other ratio is judged.
