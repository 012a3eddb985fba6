DR-20: a core reset across an event set, revisions 0x02 and 0x03
==================================================================

The review of ECO 1 (design review, DR-20) found that revision 0x02 could lose an event
set after a short core reset. That revision cleared ``irq_req`` and the core's
synchronizer of ``irq_ack`` with ``rst_n``. When the reset cut a request that the APB side
had already taken into its synchronizer, the APB side still raised ``irq_ack`` for it. A set
that the core sent just after its reset saw that stale acknowledge, dropped its request
before the APB side had sampled it, and was lost. Revision 0x02 therefore asked for
``rst_n`` of 32 ``clk`` cycles. Revision 0x03 clears the core side of the handshake with
``presetn`` as the core sees it, so ``rst_n`` no longer touches a set in flight, and the
minimum is back at 8 cycles.

The loss had not been seen in simulation. The run ``irq_reset_race`` aims at it
(verification plan, "Interrupt runs"). Each case leaves a settings transfer waiting behind a
pending set, raises an order error on an idle crossing, and starts ``rst_n`` *d* ``clk``
cycles after the bad beat. A row whose first beat carries an order error is offered through
the reset, so the core takes the waiting set at once and raises a new event 7 ``clk`` cycles
after ``rst_n`` rises, as early as it can. The run sweeps ``rst_n`` from 8 to 31 cycles, *d*
from 0 to 31 and the 8 ``clk`` phases of a ``pclk`` cycle, 6,144 cases. It reads the ports
alone: the set sent before the reset must arrive exactly once, and the new order error must
arrive once within the in-flight bound.

Runs
----

Revision 0x03 is this checkout. Revision 0x02 is release 1.2 (commit e4edcf1) with that
commit's ``eco/eco1_rtl.patch`` applied, in a copy outside the tree, with this bench copied
in and its ID checks set to 0x02. The run was made in both simulators of
``tools/sim.mk``::

    make -f tools/sim.mk sim-verilator-irq_reset_race
    git archive e4edcf1 | tar -x -C COPY; cd COPY; patch -p1 < eco/eco1_rtl.patch
    make -f tools/sim.mk sim-verilator-irq_reset_race

On revision 0x02 the run fails in both simulators with the same cases. The first lost sets
and the totals::

    BENCH FAIL cycle 3615: irq_reset_race, rst_n of 8 clk cycles from 5 clk cycles after the order error, phase 0: the order error 8.750 ns after rst_n rose never arrived, set lost (old set arrived 23.065 ns after rst_n fell)
    BENCH FAIL cycle 4151: irq_reset_race, rst_n of 8 clk cycles from 6 clk cycles after the order error, phase 0: the order error 8.750 ns after rst_n rose never arrived, set lost (old set arrived 21.815 ns after rst_n fell)
    BENCH FAIL cycle 4687: irq_reset_race, rst_n of 8 clk cycles from 7 clk cycles after the order error, phase 0: the order error 8.750 ns after rst_n rose never arrived, set lost (old set arrived 20.565 ns after rst_n fell)
    irq_reset_race: 6144 cases, rst_n of 8 to 31 clk cycles; old set not arrived once in 504, new set lost in 45
    BENCH FAIL cycle 3459503: irq_reset_race: the order error after the reset was lost in 45 cases

A set cut before the APB side had taken it never arrives (21 cases at every length), which
is revision 0x02 as its interface describes it. The lost new sets are DR-20.

=========  ==================  =======  ============  ========================
revision   ``rst_n`` (cycles)  cases    new set lost  cut set not arrived once
=========  ==================  =======  ============  ========================
0x02       8                   256      23            21
0x02       9                   256      15            21
0x02       10                  256      7             21
0x02       11 to 31            5,376    0             441
0x03       8 to 31             6,144    0             0
=========  ==================  =======  ============  ========================

Every lost set followed a reset that cut the old request after the APB side's first
synchronizer stage had taken it. The old set then arrived with its stale acknowledge 20.6
to 23.1 ns after ``rst_n`` fell, and the new request rose in one of the two ``clk`` edges
before the core's synchronizer showed that acknowledge. The stale acknowledge rises at most
2 ``pclk`` cycles after the cut, and the core's first event comes 7 cycles after ``rst_n``
rises (reset synchronizer, settings capture, ``lv_ready``, the beat and the intake), so in
simulation only resets of up to 10 cycles meet it. In silicon the core's synchronizer may
miss an edge and the APB side may take the request at the very edge of the cut, which
stretches this to about 12 cycles.

The 32 cycles of revision 0x02 are a safe bound, not a tight one. They keep the core from
sending until the APB side has seen its request fall, whatever the core's event path, and
the reasoning behind them in the specification holds. This RTL would have needed about 12.

Open
----

* On revision 0x03 the run first passed its own checks in both simulators, while in the
  four-state simulator the RTL assertion ``a_qp_latency`` (top level, quantizer within 8
  cycles of an accepted row's last bin) failed in 3 of the 6,144 cases: ``rst_n`` of 8
  cycles from 27 cycles after the order error at phases 3 and 6, and of 9 cycles at phase
  6, all in engine 0. There the row's last bin is taken at the edge at which the core reset
  takes hold, and the check 8 edges later meets ``rst`` falling at that same edge.
  ``disable iff (rst)`` reads the current value, so the quantizer that the reset discarded
  was reported missing. The assertion now skips a window in which ``rst`` was high.
* The run covers the fastest event that the bench can raise after a reset. A first
  synchronizer stage that resolves late is not simulated.
