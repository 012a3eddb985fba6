Storksbill-EC verification plan
===============================

The block is verified against a bit-exact reference model in Python (model/) and a
self-checking SystemVerilog testbench (tb/) written from the specification. The model
writes the testbench's cases into tests/cases/ with a committed generator; its own
decoder decodes every payload back to levels, which the model's tests check.

Case files
----------

A case is a text file, one item a line, read by the testbench with ``$fscanf``.
Fields are separated by one space, numbers are hexadecimal without prefix unless
stated, and ``#`` starts a comment line.

==========================================  ====================================================
line                                        meaning
==========================================  ====================================================
``set ADDR DATA``                           APB write of a settings register (byte address)
``commit``                                  APB write of ``CTRL.COMMIT``; the lines before it are the set
``row S N B F R``                           a row of slice S (decimal): its sequence number N in
                                            the slice (decimal, from 0), B beats (decimal),
                                            F = 1 for a slice's first row in a frame, R = 1 if the
                                            controller must send it back for re-encoding
``lv DATA``                                 one ``lv_data`` beat of the row (32 hex digits), B lines
``bs DATA KEEP LAST USER``                  one expected payload word of the row's first pass
                                            (16, 2, 1 and 1 hex digits)
``rbs DATA KEEP LAST USER``                 one expected word of the re-encoded pass (R = 1)
``rq DATA LAST``                            one expected ``rq_`` beat (16 and 1 hex digits, R = 1)
``bytes N M``                               payload bytes of the first pass N and of the second M
                                            (0 without re-encode), decimal
``cycles N``                                the row's fewest cycles by the cycle rule, decimal
``end``                                     end of the row
==========================================  ====================================================

Rows of one slice stand in their order of coding; rows of different slices may stand in
any order. The testbench sends a slice's row only after the ``qp_`` result for it,
interleaves beats of the slices that have a row ready, and checks every ``bs_`` word,
``rq_`` beat and ``qp_`` result. The expected verdicts hold for every order of row ends
that this pacing allows: the generator keeps each row's fullness before its judgement
away from the mark by more than any other slice's rows can move it. Queued re-encodes are
the one exception (section "Queued re-encodes" below).

Quantizer check. The testbench keeps its own model of the buffer and the history
(Storksbill-EC specification, section Rate controller), fed with the payload bytes of
the case and the judge cycle that each ``qp_`` result shows (judge cycle = ``qp_valid``
cycle - 3 with ``qp_ready`` high and an empty queue), and the row timer started at the
first settings (the first ``qp_valid`` after ``rst_n`` rises 3 cycles after the cycle in
which the settings take effect, and the first drain tick comes ``ROW_TIME`` cycles after
that cycle).

Runs
----

=================  =============================================================================
run                what it covers
=================  =============================================================================
``workload``       sustained mixed stream over all slices with one re-encode; power activity
``throughput``     dense rows on every slice; prints ``FIGURE bin_rate_pm``
``coincident``     every engine ends a row in the same cycle as a drain tick (DR-1)
``sparse``         all-zero row, all-zero first row of a frame, exactly full last word,
                   long sparse row (DR-2)
``dense``          dense rows of one slice at full beat rate, engine wait measured (DR-3)
``reencode``       a row of exactly 2,048 records re-encodes, a larger row does not and is
                   counted, a re-encoded row still over the mark (DR-5, DR-9)
``fullness``       one slice whose fullness after a row lands exactly on ``MARK``/2,
                   ``MARK``/2 + ``MARK``/4 and ``MARK``, each checked in the next quantizer
``reset_core``     ``rst_n`` alone mid-traffic with engines idle and gated, an access in the first
                   cycle after reset, minimum length, a ``COMMIT`` refused while ``STATUS.BUSY``,
                   rows without ``frame_start`` after reset (DR-6)
``reset_apb``      ``presetn`` alone after odd and even numbers of commits and in each phase of
                   the transfer, both resets together (DR-7)
``settings``       commits at frame boundaries, per-slice switching, history valid flags,
                   first quantizers, one row a frame with payloads of 4 to 4,542 bytes (DR-8)
``backpressure``   random ``bs_tready``, ``rq_ready`` and ``qp_ready``, re-encodes of rows inside
                   a frame on slices 1 and 2
``random``         random rows, levels and gaps
=================  =============================================================================

Interrupt runs (revision 0x03)
------------------------------

Revision 0x03 holds ``IRQ_STATUS`` on the APB side and sends the core's events as sets by
the four-phase handshake of the specification ("Interrupt events"). The core side of that
handshake belongs to ``presetn`` as the core sees it, so ``rst_n`` alone never loses or
repeats a set that the core has sent. Three runs of the bench cover it, and two of them run
again on a ``pclk`` whose phase drifts against ``clk``. They make their own rows and read
no case file, so tests/cases/ has no new file.

Crossing model
~~~~~~~~~~~~~~

The bench keeps a model of the event handshake (``irq_xing`` in ``tb/sbec_tb_pkg.sv``),
written from the specification edge by edge: ``core_flags``, ``irq_req``, ``irq_data``, the
2-flop synchronizers on both sides, the reset synchronizers of ``rst_n`` and ``presetn``
(``presetn`` seen by both clocks), ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``apb_irq``. It reads
the pins that the bench drives, ``apb_pready``, and the order errors that the bench's own
intake rule counts. It reads nothing inside the block.

The specification gives no delay from a level beat to its order error, so four copies run
from power-on, with the error reaching ``core_flags`` 1 to 4 ``clk`` edges after its beat.
After the first idle-crossing events (eight phases, and more while two copies still agree)
the bench keeps the one copy that has matched ``apb_irq`` at every ``pclk`` edge; on
revision 0x03 that is 2 edges. From then on:

* ``apb_irq`` must equal the model at every ``pclk`` edge.
* Every ``IRQ_STATUS`` read must return the model's value before its setup edge or before
  its access edge.
* Each order error has a fate in the model (dropped in ``core_flags`` by ``rst_n``, in
  flight when the core saw ``presetn``, held through ``presetn``, or carried by a set that
  arrived), and each case checks the fate that the specification gives it.
* A set that no ``presetn`` cut must arrive exactly once, and a set cut by ``presetn`` must
  not arrive after that reset ends.

The model is set aside where the block raises events that do not come from order errors
(the row events below). It orders the two clocks by time, so an edge of one at the very
time of the other fails the run; the drifting period below never makes one.

Bounds
~~~~~~

The bench allows the intake 3 ``clk`` cycles to raise an order error (``INTAKE_CYCLES``).
With that allowance:

========================  ==================================  ===============================
case                      simulation bound                    silicon bound (drifting runs)
========================  ==================================  ===============================
idle crossing             4 ``clk`` + 3 ``pclk`` (35.0 ns)     4 ``clk`` + 4 ``pclk`` (45.1 ns)
set in flight             9 ``clk`` + 9 ``pclk`` (101.3 ns)    11 ``clk`` + 12 ``pclk`` (134.0 ns)
one set to the next       6 ``clk`` + 6 ``pclk`` (67.5 ns)     not checked
========================  ==================================  ===============================

Values in parentheses are at ``pclk`` = 10.020 ns for the silicon bounds and 10 ns for the
simulation bounds. Each order error of the sweeps takes the idle or the in-flight bound from
the state of the crossing in the model. An event raised before the end of an APB reset is
timed from that end. The simulation bounds are checked in every run. In simulation no
synchronizer stage misses an edge, so the silicon bounds, which are the interface's, can
fail only where the simulation bounds fail too.

The latest delays seen (sign-off's simulator, ``irq_clear``):

=============================  ==========  ==============
                               8:1         drifting
=============================  ==========  ==============
idle crossing                  33.065 ns   33.725 ns
set in flight                  89.315 ns   89.395 ns
one set to the next            60.000 ns   60.120 ns
=============================  ==========  ==============

Runs
~~~~

=================================  ============================================================
run                                what it covers
=================================  ============================================================
``irq_clear``                      ECO 1's run, brought to revision 0x03 (changes below), and:
                                   ``REENCODE``, ``STILL_OVER`` and ``BIG_ROW`` each raised by
                                   rows of its own and shown alone by ``IRQ_ENABLE``, each
                                   checked for its bit, ``apb_irq`` and a write of 1; ``apb_irq``
                                   held by ``STILL_OVER`` while ``ORDER_ERR`` is cleared, and
                                   falling when ``STILL_OVER`` is cleared
``irq_reset``                      ``rst_n`` alone, ``presetn`` alone and both, at their minimum
                                   lengths (8 ``clk``, 4 ``pclk`` cycles), starting in each of 81
                                   ``clk`` cycles from 8 before the bad beat to 72 after it, so
                                   across request, arrival, acknowledge, request falling and
                                   acknowledge falling (243 cases)
``irq_reset_race``                 DR-20: ``rst_n`` of 8 to 31 cycles from 0 to 31 cycles after an
                                   order error, at each of 8 phases (6,144 cases); see the run
                                   record "DR-20: a core reset across an event set"
``irq_clear`` ``+pclk_ns=10.020``  the same on a drifting ``pclk``, with the silicon bounds
``irq_reset`` ``+pclk_ns=10.020``  the same on a drifting ``pclk``, with the silicon bounds
=================================  ============================================================

Each ``irq_reset`` case starts from a random state: the ``pclk`` phase, the upper
``IRQ_ENABLE`` bits, no second order error or one 1 to 8 or 20 to 59 beats after the
first, and in one case of four a ``SNAP`` in flight, which must then complete. An APB read
of ``IRQ_STATUS`` follows in the first ``pclk`` cycle after each reset, and ``IRQ_ENABLE``
must read 0 after ``presetn``. For ``rst_n`` a row is offered through the reset, so its
first beat comes in the first cycle that the core takes beats, with an order error that
must arrive once. The sweep must reach, for ``rst_n``, a set sent before the reset and an
order error dropped in ``core_flags``; for ``presetn``, a set in flight, an order error held
through the reset and a set that arrived before it; for both resets, a set cleared and an
order error lost. Counts in the run of sign-off's simulator:

==============  =========  =========  ===========  =======  ===========  ============  =======
reset           sent,      dropped    in flight,   held,    arrived,     raised after  row
                arrived    in flags   dropped      sent     cleared                    flushed
==============  =========  =========  ===========  =======  ===========  ============  =======
``rst_n``       94         23         0            0        0            0             23
``presetn``     0          0          30           44       52           6             0
both            0          26         37           0        50           0             25
==============  =========  =========  ===========  =======  ===========  ============  =======

The drifting runs use ``pclk`` = 10.020 ns, a half period of 5,010 ps. Every ``pclk`` edge
and ``presetn`` change then lies 5 ps off the ``clk`` grid at the simulator's 1 ps step, and
the phase moves by 20 ps a ``pclk`` cycle, so the edges fall at 125 distances after a
``clk`` edge, 10 ps apart, all of which the runs report reaching. In those runs the steered
writes of ``irq_clear`` are retried at the neighbouring edges until they meet the set at
the intended distance, which the model tells. The sign-off configuration runs the three
runs and the two drifting ones as benches of their own, with ``irq_reset_race`` cut to
``rst_n`` of 8 to 12 cycles (1,280 cases), which holds the lengths at which revision 0x02
lost sets (8 to 10).

Changes to the bench
~~~~~~~~~~~~~~~~~~~~

* ``+pclk_ns`` (default 10.0) sets the ``pclk`` period, and the bounds use it.
* The crossing model, its calibration and its checks at every ``pclk`` edge and every
  ``IRQ_STATUS`` read, as above.
* The silicon bounds, checked in the drifting runs wherever a simulation bound is.
* Rows record the times of their last beat, of their re-encode at the ports, of their
  accept and of their last ``rq_`` beat, for the row events' bounds.
* The APB master is one process that serves every caller's access in turn. Built at every
  call, the access made the bench's build take 14 minutes; it takes 6 again. No check
  changed, and the twelve case runs give the same figures (``bench_cycles`` 11,206,
  ``bench_bin_rate_pm`` 945).
* Messages of the shared interrupt checks carry the name of the run.
* The bench's follower of the APB reset synchronizer starts out of reset, and its new flags
  and counters start at zero. Sign-off's gate-level runs start every variable at a random
  value, and the follower had come up in reset and checked ``apb_irq`` at the first
  ``pclk`` edge (first closing attempt of release 1.3, run record "Release 1.3, revision
  0x03").
* Case lines ``hold B C`` and the runs ``sink_hold`` and ``sink_hold_long`` (section
  "Mutants 101 and 105"), and the run ``snap_reset`` (section "Snapshot across resets").
* ``irq_clear`` gains the row events and the held ``apb_irq``, and takes its steered writes
  again at neighbouring edges on a drifting ``pclk``. ``irq_reset`` and
  ``irq_reset_race`` are new.

Checks of ``irq_clear`` that encoded revision 0x02, and what replaced them:

* ``rst_n`` sweep: a set counted as dropped unless ``apb_irq`` showed it by the third
  ``pclk`` edge after the reset's third ``clk`` edge, and the order error after the reset
  checked against the idle bound. This failed three times on revision 0x03 ("IRQ_STATUS set
  before the order error"), where the set sent before the reset arrives later. Now every
  arrival is cleared as it comes and must match the model, the first order error must
  arrive once or be dropped in ``core_flags`` as the model says, and the one after the
  reset must arrive once within the bound of the crossing's state. The explicit checks that
  a set seen before the reset stays in the first access and keeps ``apb_irq`` high until
  it are now those of the model at every edge and read.
* ``rst_n`` sweep: the two outcomes it must reach were "set kept" and "set dropped". On
  revision 0x03 a sent set is never dropped, so they are now the second order error sent
  and arrived, and dropped in ``core_flags`` (51 and 45 of 96).
* ``presetn`` sweep: "the set could not arrive before the reset, expected 0001" encoded the
  set arriving again after ``presetn`` and failed once on revision 0x03. Now a set in
  flight when the core saw ``presetn`` must leave ``IRQ_STATUS`` at 0000, and an order error
  held through the reset must arrive after it. The outcomes it must reach are a set that
  arrived before the reset, a set in flight (dropped) and an order error held (16, 6 and 16
  of 46).

No other check was removed or loosened.

Results
~~~~~~~

============================================  =================  ========================
run                                           sign-off's         four-state simulator
                                              simulator
============================================  =================  ========================
twelve case runs                              pass               pass
``irq_clear``                                 pass, 5.2 s        pass
``irq_reset``                                 pass, 3.6 s        pass
``irq_reset_race`` (8 to 31)                  pass, 30.7 s       pass
``irq_reset_race`` ``+race_max=12``           pass, 7.8 s        pass
``irq_clear`` ``+pclk_ns=10.020``             pass, 5.2 s        pass
``irq_reset`` ``+pclk_ns=10.020``             pass, 5.2 s        pass
============================================  =================  ========================

Sign-off's coverage check ran the five benches of the configuration, all passing; with
them line coverage is 98.5% and branch coverage 96.7% (98.3% and 96.6% for the case runs
alone). Its bench check runs the twelve case runs only. The times above are wall-clock on
a shared machine.

In the four-state simulator ``irq_reset_race`` first failed the RTL assertion
``a_qp_latency`` in 3 of 6,144 cases: an engine's last bin was taken at the edge at which
the core reset took hold, and the check 8 edges later met ``rst`` falling, so the
quantizer that the reset discarded was reported missing. The assertion now skips a window
in which ``rst`` was high, and the run passes.

On revision 0x02 (release 1.2 with ECO 1) the runs fail where they should: ``irq_clear``
and ``irq_reset`` at the first ``rst_n`` that cuts a set, where ``apb_irq`` stays low against
the model, and at ``presetn`` with a set in flight, where the set arrives after the reset;
``irq_reset_race`` loses 45 sets with ``rst_n`` of 8 to 10 cycles (run record "DR-20: a core
reset across an event set").

Ten faults were put by hand into the revision 0x03 RTL, one at a time, and run in
``irq_clear`` and ``irq_reset`` (four-state simulator):

=========================================================  ================================
fault                                                      caught by
=========================================================  ================================
``irq_ack`` synchronizer one stage longer                  ``irq_clear`` (model)
``core_flags`` kept through ``rst_n``                      both (unknown read data)
sending while the core sees ``presetn``                    both (model)
``irq_ack`` synchronizer without reset                     not caught
arrival without the ``!irq_ack`` guard                     ``irq_clear`` (model)
a write of 1 winning over an arriving set                  both (model)
``STILL_OVER`` and ``BIG_ROW`` swapped                     ``irq_clear`` (row events)
``irq_req`` also cleared by ``rst_n`` (revision 0x02)      both (model)
sending during ``rst_n``                                   ``irq_reset`` (model)
``irq_data`` loaded every cycle                            both (no set shows)
=========================================================  ================================

The unreset acknowledge synchronizer is not seen because the core does not send while it
sees ``presetn``, and ``presetn`` of at least 4 ``pclk`` cycles lets ``irq_ack`` fall and reach
the core's synchronizer before the core's view of the reset ends.

Not simulated
~~~~~~~~~~~~~

* A first synchronizer stage that resolves late or early. Every flop takes the value it
  sees at its edge, so the one edge more of the silicon bounds is never used, and the
  drifting runs show only that the simulated delays stay inside them.
* Edges that meet. The drifting period keeps every ``pclk`` edge at least 5 ps from a
  ``clk`` edge, and the model refuses a run where they meet.
* A reset released at a clock edge, where the reset synchronizer's first stage decides.
* Resets shorter than the minimums; with them the unreset acknowledge synchronizer above
  would differ.
* Exact timing of ``REENCODE``, ``STILL_OVER`` and ``BIG_ROW``. Their sets are checked to
  arrive after the row's cause and within the idle bound of the port event that follows
  the event (the re-encoded row's first ``rq_`` beat or marked word, or the accept's
  ``qp_``); the model does not carry them.
* A delay from beat to order error that changes from beat to beat. The model takes one
  constant delay; the rows of these runs are sparse, so the intake never waits.
* The interrupt runs on netlists: sign-off's gate simulation runs the twelve case runs,
  and the benches of the configuration count for coverage and mutants. The mutant check
  has not yet been run with them.
* The reset race covers the fastest event that the bench can raise after a reset (a
  settings transfer already waiting, then an order error in the first beat).

Snapshot across resets
~~~~~~~~~~~~~~~~~~~~~~

The snapshot handshake belongs to the APB reset, as the event handshake does
(Storksbill-EC specification, "Settings and status crossings"). The run ``snap_reset``
checks the outcomes that the interface gives for ``SNAP`` with each reset (Storksbill-EC
interface, "Requests that meet").

The bench keeps an edge-by-edge model of the snapshot crossing beside the model of the
event crossing. It follows ``snap_req``, the APB side's synchronizer of ``snap_ack``, the
core's synchronizer of ``snap_req``, the capture and the acknowledge, and both resets
through their synchronizers in each clock domain. Every read of ``STATUS.SNAP_BUSY`` and
of the ``SNAP_`` registers in the run must equal the model's value after the ``pclk``
edge before the read's setup edge. The core is idle around each snapshot, so its counts
are known. They are the bench's own counts of the rows before, or 0 once a core reset
has applied.

Before each case one slice of 8-beat rows (one row a frame, no drain, ``MARK`` of 1 bit)
takes a row with an order error that re-encodes and stays over the mark, and then a row
that is accepted over it. ``SNAP_ROWS``, ``SNAP_REENCODES``, ``SNAP_STILL_OVER``,
``SNAP_ERR_COUNT`` and ``SNAP_FULLNESS`` are then above 0, so a snapshot that took the
counts from before a core reset reads differently from one that took them after it.

The run covers these cases, each reset at its minimum length:

* ``rst_n`` falling at every ``clk`` edge from 23 ns before the request to 54 ns after
  the capture, 65 cases. This puts the fall at each of the 8 ``clk`` phases of a
  ``pclk`` cycle in every ``pclk`` cycle of the handshake. ``SNAP_`` must read the
  counts before the reset when the core captured before the reset applied, and 0 when
  it captured after.
* ``presetn`` falling from 8 ``pclk`` edges before to 10 after the access phase of the
  ``SNAP`` write, 19 cases. An access follows in the first ``pclk`` cycle after the
  reset, ``SNAP_BUSY`` must fall, and a ``SNAP`` after the reset must read the counts
  that the core kept.
* Both resets together, 19 cases. ``presetn`` falls as above, and ``rst_n`` falls at
  one of the 8 ``clk`` phases of the ``pclk`` cycle before it, in turn. A ``SNAP``
  after them reads 0.
* A ``SNAP`` with no reset, and one after an idle core reset.

The run is repeated with ``+pclk_ns=10.020``. The ``pclk`` edges then fall at 125
distances after a ``clk`` edge in steps of 10 ps, against 1 at 10 ns. ``+snap_first`` and
``+snap_last`` narrow the ``rst_n`` sweep, which starts 28 and ends 92 ``clk`` edges
after the ``pclk`` edge that begins each case.

=============  ===================================================  ===============  ==================
reset          outcome (run ``snap_reset``)                         ``pclk`` 10 ns   ``pclk`` 10.020 ns
=============  ===================================================  ===============  ==================
``rst_n``      captured and taken before the reset applied          25               25
``rst_n``      captured before, taken while the core was in reset   8                8
``rst_n``      captured before, taken after the core left reset     13               13
``rst_n``      request seen during the reset, captured after it     9                9
``rst_n``      request seen after the reset                         10               10
``presetn``    request dropped by the reset                         4                4
``presetn``    snapshot taken, then cleared by the reset            10               10
``presetn``    ``SNAP`` written during the reset, served after it   5                5
both resets    request dropped by the reset                         4                4
both resets    snapshot taken, then cleared by the reset            10               10
both resets    ``SNAP`` written during the reset, served after it   5                5
=============  ===================================================  ===============  ==================

The run fails unless the ``rst_n`` sweep reaches a snapshot taken in the reset, one taken
after it and a request that waits through it, and unless each ``presetn`` sweep reaches
all three of its outcomes.

On revision 0x03 before the snapshot handshake moved to the APB reset (``snap_ack``,
``snap_data`` and the core's synchronizer of ``snap_req`` cleared by ``rst_n``) the run
fails from the first case in which the reset applies after the capture::

    BENCH FAIL cycle 11391: snap_reset, rst_n 47 clk cycles into the snapshot window: STATUS.SNAP_BUSY 1, the snapshot model gives 0
    BENCH FAIL cycle 11423: snap_reset, rst_n 47 clk cycles into the snapshot window: SNAP_ROWS reads 0, expected 2

APB reset window
~~~~~~~~~~~~~~~~

``IRQ_STATUS``, ``IRQ_ENABLE`` and ``apb_irq`` clear from the first ``pclk`` edge at which
the APB side's synchronized reset applies, the third with ``presetn`` low (Storksbill-EC
interface, "Requests that meet"). The model of the event crossing already gives
``apb_irq`` exactly at every ``pclk`` edge, including the edges before the applying edge
at which an arriving set may still raise it, and the interrupt runs compare it at every
edge once the model is calibrated. Every run of the bench now also checks the window
without the model: the bench follows the bank's reset synchronizer, and ``apb_irq`` must
be low after every edge at which the reset applies. ``IRQ_STATUS`` cannot be read while
the reset holds ``apb_pready`` low, so its clearing is seen in the first access after the
reset and through ``apb_irq``.

The run ``irq_reset`` adds 72 cases in which the handshake is closing when ``presetn``
falls. The first of two order errors in a row has arrived, and the second waits in
``core_flags`` for the acknowledge to fall. ``presetn`` falls at the first ``pclk`` edge
after the beat before the second bad beat, over 9 gaps between the two order errors and
the 8 ``clk`` phases. The crossing model gives each outcome, and the run fails unless the
second order error is raised 0, 1, 2 and 3 ``clk`` edges before ``presetn`` falls while
the last set still holds the handshake open, and unless both outcomes occur among those
cases.

=======================================================  ===============  ==================
cases as a handshake closes (run ``irq_reset``)          ``pclk`` 10 ns   ``pclk`` 10.020 ns
=======================================================  ===============  ==================
raised 0, 1, 2 and 3 ``clk`` edges before ``presetn``    8, 8, 6, 6       8, 9, 6, 5
sent in the 2 ``clk`` edges before the core saw the
reset, dropped with its set                              8                8
held through the reset, arrived once after it            20               20
=======================================================  ===============  ==================

The figures come from the bench as sign-off builds it. The other simulator draws other
random start states and gives 9, 6, 7 and 5 cases at 10.020 ns, 7 of them dropped.

With ``apb_irq`` left out of the APB reset, so that it is unknown at power-on and falls
one edge late after a set, the run ``irq_reset`` fails. The bench's own check and the
crossing model fail at the same edge::

    BENCH FAIL cycle 32: apb_irq x after a pclk edge at which the APB reset applies
    BENCH FAIL cycle 151712: apb_irq 1 after a pclk edge at which the APB reset applies
    BENCH FAIL cycle 151712: irq_reset, presetn 5 clk cycles after the bad beat (phase 1, second error 48 beats on, SNAP 0, IRQ_ENABLE 0111): apb_irq 1 at pclk edge 18963, the crossing model gives 0 (...)

Words across the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three words cross between the clocks behind a handshake: the committed settings, the
snapshot counters (``snap_data``) and the event set (``irq_data``). Each must hold over
the two edges of the taking clock before the edge that takes it, because the request or
acknowledge was already high at the first of them. The takes are the load enables
``capture`` in the core and ``snap_arrived`` and ``irq_arrived`` on the APB side.

The testbench sees the block at its ports alone, and the sign-off design check refuses a
bench that reaches inside the design (item ``bench/inside``), which a checker bound into
``sbec_cfg`` and ``sbec_apb`` failed. The checks therefore stand as assertions in the RTL,
where every run of the bench evaluates them:

.. code-block:: systemverilog

   // sbec_apb
   a_snap_data_stable: assert property (@(posedge pclk) disable iff (prst)
     snap_arrived |-> !$isunknown(snap_data) && $stable(snap_data) && $stable($past(snap_data)));
   a_irq_data_stable: assert property (@(posedge pclk) disable iff (prst)
     irq_arrived |-> !$isunknown(irq_data) && $stable(irq_data) && $stable($past(irq_data)));

   // sbec_cfg
   a_committed_stable: assert property (@(posedge clk) disable iff (rst)
     capture |-> !$isunknown(committed) && $stable(committed) && $stable($past(committed)));

Every run of the bench passes with them. Each was seen to fail once on a copy of the
RTL with a fault put in:

=====================================  ===========================  =====================================
fault in the copy                      run                          first failure
=====================================  ===========================  =====================================
``snap_ack`` and ``snap_data`` reset   ``snap_reset``, ``rst_n``    ``a_snap_data_stable`` at 1,988.7 ns
by ``rst_n`` (the design before the    from 60 ``clk`` cycles
snapshot handshake moved to the APB    into the window
reset)
``irq_data`` loaded 8 ``clk`` cycles   ``irq_clear``                ``a_irq_data_stable`` at 348.7 ns
after ``irq_req`` rises
the core captures on the raw           ``workload``                 ``a_committed_stable`` at
``set_req``, without its                                            29,609.385 ns
synchronizer
=====================================  ===========================  =====================================

The bound checker failed at the same three times. The late ``irq_data`` fails no other
check of the bench, because the APB side still takes the right value.

What these runs do not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``SNAP_BIG_ROWS`` is 0 on both sides of every reset in ``snap_reset``, so a snapshot
  that took it from the wrong side of a reset is not told apart.
* The core is idle around each snapshot of ``snap_reset``, so a counter that moves in
  the cycle of the capture is not tested there.
* ``SNAP`` while ``SNAP_BUSY`` is not written in ``snap_reset``.
* Only ``ORDER_ERR`` is raised in the cases as a handshake closes.
* The clocks keep a fixed ratio or a slow drift, and every synchronizer takes its edge.
  Near-coincident edges and missed first-stage edges are not simulated.
* The stability assertions are not evaluated on netlists.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the
benches must catch 26 and 14 of them. The ``fullness`` run was added for mutant 2
(bit 0 of the judged fullness inverted in every cycle), which shows only when the
fullness after an accept lands exactly on a step of the next quantizer. With it the
benches catch 26 of 30 and 18 of 20. These survive:

=======  =======================================  ==============================================
mutant   change                                   why no test catches it
=======  =======================================  ==============================================
14       reset value of one ``SIG`` context       the context is one of the three that the
         inverted                                 selection never reaches (specification,
                                                  Limits of this design); the proofs below
                                                  settle it
20       bit 1 of the store slot counter          equivalent: the counter then reads 2, 1, 0, 3
         inverted where it is read                instead of 0, 1, 2, 3, so the reserved slot
                                                  falls in the same cycle. A cycle-by-cycle trace
                                                  of every output in all runs showed no difference
30       the first cycle of a history read        no input reaches it: a slice's history read is
         dropped from the slice's busy term       granted within 6 cycles of its verdict, and its
                                                  next row end comes at least 18 cycles after the
                                                  verdict, even with rows sent ahead of their
                                                  quantizer
31       bit 16 of the grouper's zero gap         needs a gap of 65,536 zero levels inside one
         stuck at 0                               row, which the long-pair split of the records
                                                  never gives
101      restored context value inverted          unreachable: context 4 of engine 2 is never read;
                                                  proved below (``make -f tools/sim.mk proofs``)
105      ``pass_start`` dropped from the clear    from release 1.4 no bin waits at a pass start;
         of engine 1's current bin                proved (section "Release 1.4: the row
                                                  boundary")
=======  =======================================  ==============================================

Since nothing fails under the bars, ``signoff/pending`` holds no row for these.

Release 1.5 drops the flops of mutants 14 and 101, and its new draw and survivors are in
section "Release 1.5: unused contexts and assertions before reset".

Mutants 101 and 105
~~~~~~~~~~~~~~~~~~~

Sign-off draws both in its control set, and both survived every release. We analysed them
at 45a4084 and again at 4ed2224, after the latest change to the settings crossing, and the
draw is the same at both (mutants.csv differs in no row). Mutant 101 can never reach a port
and is settled by a proof. Mutant 105 can, but only through a path that also hangs the
design, so the run that catches it stands next to a run that fails on the RTL.

Mutant 101
^^^^^^^^^^

In engine 2's context file the mutant inverts the write-back enable of context 4 that
follows the restore branch (``context_state[index] <= checkpoint[index];``, line 94). The
context then takes the coder's write-back value in every cycle except the one in which the
coder writes it, including the cycles of a restore and of an initialization.

Context 4 is ``SIG`` at position 0 with *c* = 2, one of the three contexts that the
selection never reaches (Storksbill-EC specification, section "Limits of this design").
A context is read only through the coder's read-ahead port, whose index is the binarizer's
item context, and checkpoint 4 feeds nothing but context 4 at a restore. So no input can
show the mutant. A probe bound into all twelve runs saw no cycle in which any engine's read
index was 3, 4 or 7. Sign-off's own proof gave no answer within its time limit, and the
equivalence checker, run on engine 2 against the mutated engine from reset with
``scan_en`` at 0, ended INCONCLUSIVE after 1,188 s with no relation found for 505
registers. Neither is a proof.

We prove instead that no engine ever reads context 4. Two unbounded proofs (SymbiYosys,
engine ``abc pdr``) start from all registers at zero, the start that sign-off's rule for
equivalent mutants takes, and leave every input free, so ``rst`` and ``pass_start`` may
come in any cycle:

==================  ====================================  ======================================  ==============
proof               assumed                               proved                                  result
==================  ====================================  ======================================  ==============
``grouper_inv``     nothing                               every group presented holds 1 to 16     PASS, 3 s
                                                          positions and stays unchanged until
                                                          it is released
``binarizer_inv``   groups presented as proved above      the item context is never 3, 4 or 7     PASS, 8 s
==================  ====================================  ======================================  ==============

In the engine the binarizer's group inputs are the group former's outputs on the same
gated clock, and the coder's read index is the binarizer's item context, so context 4 is
never read. The mutant changes nothing but context 4's next value, so every output of the
engine, and of the block, is unchanged. Each proof fails when its property is made false
(a group of 16 positions, context 6), and the binarizer proof fails without its
assumption, with a group whose size changes while it is presented.

The proof files are in tools/proofs, and ``make -f tools/sim.mk proofs`` runs both::

    proof grouper: pass
    proof binarizer: pass

Mutant 105
^^^^^^^^^^

In engine 1's coder the mutant drops ``pass_start`` from the clear of the current-bin valid
(line 101, ``if (rst | pass_start)`` becomes ``if (rst)``). A pass start then leaves a bin
that waits at the binarizer's output, or one held in the coder, to be coded as the first
bin of the new pass.

Every run reaches each pass start with the binarizer and the coder empty. A probe over the
twelve runs counted 613 pass starts (196 in engine 1) and none with a bin waiting. From
the engine's logic, a bin can wait there only when the engine's group former has taken the
descriptors of the slice's next row while the engine still waits to push the last word of
its row. That needs three things together:

* the output FIFO and the merge's two word registers full, so the last word cannot leave
  (``bs_tready`` held low for the whole row),
* a next row longer than the row just coded, rounded up to 16 levels (``BEATS`` raised at
  a frame boundary),
* zero beats at the start of that row past the old row's end, so the descriptors raise
  the group former's limit while no word is written and the store still reads as drained.

The runs never hold ``bs_tready`` low for long. With 55% random readiness the merge drains
far faster than an engine fills its FIFO, and in engine 1 the next row's first descriptor
came at least 5 cycles after the last word had been pushed. At the engine's own ports the
mutant shows, because any descriptor may arrive there. The equivalence checker found engine
1 and the mutated engine different at ``end_bytes`` after 187 cycles, and a replay of its
trace in the simulator gave the same difference, with a descriptor that raises the
committed beats after ``row_end``.

We found on the way that the same path hangs the design. The group former fills
groups of zeros from the next row's descriptors while its engine waits, the binarizer
emits their ``CGF`` bins and the coder codes them, in the wait state and then in idle. The
first one renormalizes, because the range is 256 after the terminating bin, and its bits
reach the bit tail. The engine leaves the wait state when the sink takes the words, but it
starts a row only with the bit tail empty (``bitout_idle``), so it stays idle with the row
active, and the slice stops. In ``sink_hold_long`` engine 1 sits idle with its next row
active and 5 bits and one pending byte in its bit tail, and the run ends at the watchdog::

    BENCH FAIL cycle 101999: no transfer on any port for 100000 cycles with rows outstanding

Every input there is legal: a sink that holds ``tready`` low, a source that sends the next
row after its ``qp_`` result, and ``BEATS`` changed at a frame boundary. By the same path
a row that ends early with an order error, followed by a full row, should hang too, but
that was not run. The RTL is not changed here, and the run stays as a listed miss until the
design is mended.

The restart escapes the hang when it comes no later than 3 cycles after the first stray
bin is coded, because the pass start then clears the coder's pipeline and the bit tail
before the bin's bits arrive, and a frame's first row reloads its contexts. The mutant
shows in exactly one cycle of that window, the one in which the first stray bin waits at
the binarizer's output. The mutated coder keeps that ``CGF`` bin and codes it first, and
the row's payload differs from its first word.

The generator's run ``sink_hold`` makes that cycle. Each of its ten attempts raises
``BEATS`` from 28 to 128 beats, holds the sink over a slice 1 row of 84 payload bytes, and
sends a row of 128 beats whose first 96 are zero. A ``hold 32 C`` line before the held row
keeps ``bs_tready`` low until *C* cycles after beat 32 of the next row, the beat that
completes the first group of zeros past the held row's end. *C* runs from 3 to 7 twice, so
the restarts fall from 3 cycles before to 2 cycles after the stray bin's cycle. The hold
line needs the testbench change below, which also names the two runs.

The new line of a case file:

==========================================  ====================================================
line                                        meaning
==========================================  ====================================================
``hold B C``                                before a row: ``bs_tready`` low from its first beat
                                            until *C* ``clk`` cycles after the slice's next row
                                            has sent *B* beats (decimal)
==========================================  ====================================================

The two runs:

==================  =============================================================================
run                 what it covers
==================  =============================================================================
``sink_hold``       sink held across ten row ends of slice 1 while its next, longer row opens
                    with zeros, and engine 1 restarting as the first group of that row reaches
                    the coder (mutant 105). Extra bench, 0.17 s
``sink_hold_long``  the same with a hold of 30 cycles: engine 1 hangs. Fails on the RTL, listed
                    miss, not in sign-off
==================  =============================================================================

Sign-off's mutants check at 4ed2224, with the testbench change, the generator's two new
runs and ``sink_hold`` as an extra bench (``signoff run CONFIG --only
design,bench,mutants``, where CONFIG is ``signoff/sbec.toml`` with the entry below)::

    pass all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    105,control,caught,sbec_tb.test=sink_hold,"rtl/sbec_coder.sv:101: ..."

    [[extra_bench]]
    top = "sbec_tb"
    files = ["tb/sbec_tb_pkg.sv", "tb/sbec_tb.sv"]
    plusargs = ["+test=sink_hold"]

=========================  =============  ================  ================================
mutants                    all            control           control, design's bench alone
=========================  =============  ================  ================================
4ed2224                    26 of 30       18 of 20          18 of 20 (90%)
with ``sink_hold``         26 of 30       19 of 20          18 of 20 (90%)
=========================  =============  ================  ================================

The mutated run fails first with::

    BENCH FAIL cycle 5155: bs_ slice 1 row 11 word 0: expected deebf2859615c0fe keep ff last 0 user 2, seen ecdd0b7fa07602eb keep ff last 0 user 2

What this leaves open:

* The catch sits one to five cycles from the hang. Over seeds 1 to 20 the RTL passed
  every run and the mutant was caught in 19 (not with seed 18). A change to the
  testbench's pacing of beats or of ``bs_tready`` can move the restarts out of the window
  or into the hang, so ``sink_hold`` has to be checked again after any such change.
* An extra bench does not count at a release, where the control set stays at 18 of 20.
* Once the hang is mended, for example by letting the group former fill only while its
  engine codes, no bin can wait at a pass start, ``sink_hold`` no longer catches mutant 105,
  and the mutant needs a proof. It cannot be the engine alone against the mutated engine,
  whose ports admit descriptors after ``row_end``. It has to take the block, or the engine
  with the intake's descriptor order as an assumption.
* Mutant 14 inverts the restore enable of context 3 in engine 0 (the value after
  ``context_state[index] <= '0;``, line 92), which changes nothing but context 3, so the
  two proofs above settle it too. Its row in the survivors table should say so.

Release 1.4: the row boundary
-----------------------------

Release 1.4 fixes DR-31 in the engine (specification, "Row sequence of an engine"). The
testbench and the existing case files stay exactly as in release 1.3. The new checks are
one RTL assertion and new case files, which the bench reads through the sink-hold run
(``+test=sink_hold +case=tests/cases/NAME.txt``, or ``make -f tools/sim.mk sim-case-NAME``).
All of them run in sign-off's extra bench and so in CI.

Assertion ``a_bin_in_pass`` (``sbec_engine``) holds that the coder takes a bin only in the
engine's code state. Added alone to the release 1.3 RTL, it fires in ``sink_hold_long``::

    [1323000] %Error: sbec_engine.sv:441: Assertion failed in sbec_tb.dut.g_eng[1].u_eng.a_bin_in_pass:
    engine 1: a bin was coded outside the engine's coding pass, in state 3

State 3 is the wait state. With the simulator's stop on errors lifted, that run goes on to
the watchdog as in release 1.3 (``BENCH FAIL cycle 101999: no transfer on any port for
100000 cycles with rows outstanding``). On 1.4 the assertion holds in every run.

We looked for other stops of the same kind with new cases from ``model/gen_cases.py``:

=====================  ==================================================  ==============  ==========
case                   what it does                                        release 1.3     1.4
=====================  ==================================================  ==============  ==========
``sink_hold_long``     as in release 1.3                                   watchdog        pass
``boundary_engines``   the sink held at each engine's last word in turn,   watchdog        pass
                       ``BEATS`` raised from 28 to 128 at that frame
                       boundary, the next row opening with 96 zero beats,
                       holds of 0 to 30 cycles
``boundary_short``     rows of zeros and rows of one beat after ``BEATS``  watchdog        pass
                       lowered (28 to 1, 128 to 28) and raised (28 to 29
                       and to 128), with the sink held
``boundary_one_beat``  ``BEATS`` of 1, three rows a frame, the third all   watchdog        pass
                       zeros (DR-35)
``boundary_settings``  one commit that changes ``SLICES``, ``ROWS``,       watchdog        pass
                       ``BEATS``, ``MARK``, ``ROW_TARGET``,
                       ``QP_LIMITS`` and ``SLICE_QP`` while an engine
                       waits on the held sink, then two more on other
                       engines
``boundary_reencode``  the row before the boundary is re-encoded while     bench error,    pass
                       the sink is held and the next frame's first row     then watchdog
                       arrives
``history_switch``     slice 1 ends frames of a new geometry while slice   quantizer       pass
                       0 is still on the old set (DR-36)                   mismatch
=====================  ==================================================  ==============  ==========

On release 1.3 the assertion fires in ``boundary_engines``, ``boundary_short``,
``boundary_settings`` and ``boundary_reencode``. In ``boundary_engines`` it also fires once
in the start state, the cycle in which mutant 105 showed. ``boundary_one_beat`` stops
without it: there the intake never opened the row (DR-35). On 1.3 a held row whose last
bytes were still in the bit tail also sent a wrong last word before stopping, which a
scratch case showed and 1.4 passes.

``boundary_reencode`` holds the sink while the row is re-encoded, so the row's ``rq_``
beats leave before the first pass's last word with ``tuser[0]``. The bench as it stood at
release 1.3 took the second sign of the same verdict as a second verdict::

    BENCH FAIL cycle 1099: bs_ tuser[0]: slice 2 row 1 re-encoded after its verdict

Every payload word and ``rq_`` beat matched the model. The bench was mended for ECO 2
(below), and the case now passes and runs in the extra bench.

Mutant 105 after the fix. With the group former held to the code state, no bin waits at
a pass start, so no run can catch the mutant, and it survives sign-off's draw, which is
unchanged from release 1.3 (26 of 30, and 18 of 20 control with or without the extra
bench). ``sink_hold`` still passes but catches nothing. The mutant drops ``pass_start``
from the clear of the coder's current bin, so it is equivalent when, at every pass start,
both the coder's current bin and the binarizer's output are empty. The proof ``engine``
in tools/proofs shows exactly that (SymbiYosys, ``smtbmc`` with z3, k-induction at depth
3, about 2 s):

* Top: ``sbec_engine`` of engine 1 from all registers at zero, every input free, with the
  row store and the context file replaced by stand-ins whose outputs are free (the words'
  and the contexts' values do not matter here), and the clock gates as clock enables.
* Assumed, as the other units guarantee: a verdict comes only after a row end, at least a
  cycle later and once for each (the controller); once ``row_end`` is set, the row's
  descriptor holds until a verdict or a reset (the store changes it only on a descriptor
  or an accept, and the intake holds a slice's next row until the accept); the store's
  drained flag means no word is buffered; no word arrives from reset until a pass start,
  nor after the row's last word has been read until the next pass start (the store reads
  only while the engine fetches, and a pass start clears its word buffer). The last two
  rest on our reading of the store's and the requantizer's RTL and are not proved.
* Proved: at every pass start ``u_coder.current_valid``, ``u_coder.next_valid`` (release
  1.6) and ``u_binarizer.item_valid`` are 0, with four helper invariants proved alongside (outside the code state the record
  decoder, group former, binarizer and coder are empty; after the last group the records
  are used up and the descriptor holds; nothing follows the terminating bin; a pending
  verdict comes only in the wait state).

The proof passes with the mutated coder too. It fails when ``pass_start`` is replaced by
``fetch_enable`` in the property (a bounded search finds a trace at step 5), and fails in
the base case when the word assumption is dropped. A cover run under the same assumptions
reaches a re-encode's pass start, a new row's pass start after a coded row and a coded bin
in a later row, so the assumptions leave the engine room to work. The reader of the proof
ignores the RTL's concurrent assertions, so ``a_bin_in_pass`` is not checked as written
there; the first invariant implies it. ``make -f tools/sim.mk proofs``::

    proof grouper: pass
    proof binarizer: pass
    proof engine: pass

The throughput run gives ``bin_rate_pm`` 945 on release 1.4 as on 1.3 (10,499 fewest
cycles against 11,103 measured), so the fix costs no bin rate: zero groups formed before a
row's start had always been discarded by that start.

Release 1.4 with ECO 2: the testbench mended
--------------------------------------------

The testbench stood at release 1.3's content through release 1.4. ECO 2 lifts that for
two faults of the bench and for the revision check, and the bench is then held at this
content again. Every change runs on the release 1.4 base and on ECO 2.

Re-encode verdict in either order. A verdict's two signs, the row's ``rq_`` beats and the
first pass's last word with ``bs_tuser[0]``, come in no fixed order (interface, "Requests
that meet"). The bench now opens the verdict on whichever sign comes first and checks the
other as part of it. It still fails:

* ``rq_`` beats with no ``tuser[0]`` on the row's first-pass last word,
* a ``tuser[0]`` with no ``rq_`` beats, or a row accepted at its ``qp_`` with neither,
* a second re-encode of one row, and ``tuser[0]`` on a re-encoded pass,
* a re-encoded payload whose last word leaves before the row's last ``rq_`` beat, or a row
  accepted before it,
* wrong ``rq_`` data and wrong payload words, as before.

The bench at release 1.3 also failed a re-encoded payload word before the row's first
``rq_`` beat. The block does send such words when reconstruction holds ``rq_ready`` low:
the requantizer writes each word back before its beats leave and stops after about two
words, and the engine codes all but the row's terminating bin from what is written back.
Case ``reencode_rq_hold`` (a row whose first 48 levels are 600 to 1023, with ``rq_ready``
held low for 200 cycles from the row's first ``rq_valid``) sends four re-encoded words
first, and the old check failed it (``BENCH FAIL cycle 858: bs_ slice 0 row 0: re-encoded
payload before any rq_ beat``). That check was the bench's own rule, not the interface's,
and is gone; the interface now states the order that holds. Plusargs ``+rq_hold=N`` and
``+rq_hold_last=N`` (held before each row's last beat) stress it in any run. Every run
passes with N of 200 and 2000.

Each missing sign was shown to fail on an RTL copy (Verilator, runs ``reencode`` and
``boundary_reencode``):

* ``rq_valid`` tied low (``sbec.sv``): ``BENCH FAIL cycle 17265: bs_ slice 0 row 2:
  re-encoded payload before any rq_ beat`` (with the check as it then stood), and in
  ``boundary_reencode`` ``cycle 1026: slice 2 row 1 accepted with no rq_ beat or tuser[0]
  before its qp_, case expects a re-encode``.
* ``tuser[0]`` never set (``push_user`` in ``sbec_packer.sv``): ``BENCH FAIL cycle 17192:
  rq_ slice 0 row 2: re-encode after a first-pass last word without tuser[0]``, and in
  ``boundary_reencode`` ``cycle 1099: bs_ slice 2 row 1: last word lacks tuser[0] of its
  re-encode``.
* ``tuser[0]`` also on the second pass (four-state simulator): ``BENCH FAIL cycle 24330:
  bs_ slice 0 row 2: tuser[0] on the re-encoded pass, re-encoded a second time``.
* The terminating bin not held (``hold_terminate`` tied low), with ``+rq_hold_last=200``
  in ``boundary_reencode``: ``BENCH FAIL cycle 1026``, the row accepted before its last
  ``rq_`` beat, and ``cycle 1104: bs_ slice 2 row 1: last re-encoded word with 27 of the
  row's 28 rq_ beats accepted before it``.

The bench at release 1.3 also failed a re-encoded payload word before the row's first
``rq_`` beat. The block does send such words when reconstruction holds ``rq_ready`` low:
the requantizer writes each word back before its beats leave and stops after about two
words, and the engine codes all but the row's terminating bin from what is written back.
Case ``reencode_rq_hold`` (a row whose first 48 levels are 600 to 1023, with ``rq_ready``
held low for 200 cycles from the row's first ``rq_valid``) sends four re-encoded words
first, and the old check failed it (``BENCH FAIL cycle 858: bs_ slice 0 row 0: re-encoded
payload before any rq_ beat``). That check was the bench's own rule, not the interface's,
and is gone; the interface now states the order that holds. Plusargs ``+rq_hold=N`` and
``+rq_hold_last=N`` (held before each row's last beat) stress it in any run. Every run
passes with N of 200 and 2000.

Revision by build. Every run checks the whole ``ID`` register (0x5BEC0, 2 to 4 engines)
against one constant, ``EXPECTED_REVISION`` in the bench's package: 0x03 for the release
1.4 base, and 0x04 from ECO 2's test patch (``eco/eco2_tests.patch``). The interrupt runs
no longer skip the check. ``reset_apb`` now also reads ``ID`` after its APB reset. The
base bench against an RTL copy with ECO 2's patch fails at once::

    BENCH FAIL cycle 79: first access after presetn: ID reads 5bec0304, expected 5bec0 with 2 to 4 engines and revision 03

and the patched bench against the base RTL fails the same way with ``ID reads 5bec0303 ...
revision 04``.

``SNAP_ERR_COUNT`` of a short first row. The cases ``snap_err_one_beat`` and
``snap_err_two_beats`` put order errors (a wrong ``beat`` or ``row`` field with the flags
right, so the coding is unchanged) on rows of one and two beats, the first row of each
case among them, and a commit that changes ``BEATS`` between 1 and 2. The model counts
the errors with the specification's rules, and the generator fails unless exactly the
planted beats count. On the bench as it stood::

    BENCH FAIL cycle 975: sink_hold: SNAP_ERR_COUNT 3, expected 4
    BENCH FAIL cycle 1063: sink_hold: SNAP_ERR_COUNT 4, expected 5

The fault was the bench's (design review DR-37). A case run commits its settings, resets
the core and offers the first row while the core comes out of reset. The core takes the
case's set before it takes the first beat, as the specification requires, but the bench
learns which set the core took only at the first ``qp_`` result, three cycles later. Until
then its order check compared the first ``row_end`` beat with ``BEATS`` of the bench's
bring-up set (480), and counted an error that the block rightly did not count. It showed
for first rows of one to three beats. The bench now checks such beats against every set
that the core can have taken, and fails if they disagree. Both cases then pass, and an
RTL copy whose intake ignores row mismatches fails both (``SNAP_ERR_COUNT 1, expected 3``
and ``1, expected 4``).

Order check. The bench's count of order errors now applies the specification's rules
exactly, per engine: the open row, ``row_start`` against it, the row closed at its
16,384th beat, and one count a beat. Before, it took ``row_start`` only as a beat index of
0, never closed a row without ``row_end`` and counted by slice. The generator can now set
or clear the row flags on chosen beats where the coding stays the same, and two cases use
it:

=======================  ====================================================  ========================================
case                     what it holds                                         bench as it stood
=======================  ====================================================  ========================================
``order_flags``          two slices, rows of 5, 2 and 1 beats, ``row_start``   ``SNAP_ERR_COUNT 14, expected 31``
                         repeated on a later beat of an open row and missing
                         on a row's first beat, 14 bad beats
``order_long_row``       a row of 16,384 beats without ``row_end``, then the   ``SNAP_ERR_COUNT 1, expected 16384``
                         frame's next row
=======================  ====================================================  ========================================

An RTL copy whose intake ignores the ``row_start`` rule passes the snapshot cases and fails
``order_flags`` (``SNAP_ERR_COUNT 0, expected 14``). A beat of a slice at or above
``SLICES`` inside another slice's open row is coded into that row, so no case holds it;
the rule was checked against the model alone.

``scan_out`` must read 0 in the runs that name the RTL: the simulator's own runs, which
give ``+scan_tied``, and sign-off's extra bench, built with the define ``SCAN_TIED``. An
RTL copy with ``scan_out`` at 0001 fails them (``BENCH FAIL cycle 97: scan_out 0001 before
the chains are stitched, expected 0000``). Sign-off's gate-level runs of the design's bench
take the same plusargs as its RTL runs, so the design's bench checks ``scan_out`` only for
unknown values. A first closing run that required 0 in every run failed all twelve
gate-level runs on the stitched netlist (``BENCH FAIL cycle 97: scan_out fa6b before the
chains are stitched, expected 0000``).

Netlist runs from unknown registers. The bench now judges no port transfer or handshake
rule before the first ``clk`` edge at which the core reset applies, and the interrupt
model starts at the APB reset's first applying edge. A plusarg, ``+scan_stitched``, stops
it judging ``scan_out`` in functional runs, where the interface defines it only for the
RTL. Without it ``scan_out`` must be known, and where the run names the RTL it must read
0, as above. On RTL we forced the valid outputs high
at time 0 and ``scan_out`` to X in a scratch copy:

* valid outputs high at time 0: the bench as it stood failed (``BENCH FAIL cycle 0: qp_
  result for slice 0 (qp x) with no row of that slice to judge``); it now passes.
* ``scan_out`` unknown: fails before and after, now as ``unknown scan_out``.
* ``scan_out`` unknown with ``+scan_stitched``: failed before, passes now.

From random register values (Verilator, eight runs over ten seeds each) the interrupt
runs failed 3 of 10 seeds before the change and pass all after it. The netlist runs below
now start in four states from X.

Runs. The 18 runs and 11 case files of ``make -f tools/sim.mk sim`` pass on the base RTL,
and the patched bench passes them against the ECO 2 RTL in sign-off's bench and extra
bench. Two queued re-encode verdicts of different slices were not run at ECO 2: the
generator required every verdict to hold for any order of the other slices' row ends,
and no pair of rows over the mark meets that, since halving the levels saves only a few
bits a level. Section "Queued re-encodes" adds them.

Left open at ECO 2, and closed in release 1.5 (section "Release 1.5: unused contexts and
assertions before reset"):

* Two RTL assertions, ``a_bin_in_pass`` and ``a_irq_data_stable``, fire from random
  register values before any reset has applied, so the random-start runs above were made
  with assertions off. They are not qualified by a first reset. The RTL is not changed
  under a metal ECO, so they stay as they are until the next base release.

Extra bench on the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's gate-level runs take the design's twelve case runs. ``make netlist-extra``
runs every run of the extra bench, as the sign-off configuration lists it, on the routed
netlist in the four-state simulator with the kit's cell models and no cell delays. The
bench is the same file as on RTL, with ``+scan_stitched``. Every register starts at X,
and the bench judges no port before the first reset has applied. The bad input is a copy
of the netlist with the input of ``IRQ_STATUS`` bit 0's flop tied high, on which
``irq_clear`` must fail. The runs take about a minute on four jobs, so ``make signoff``
runs them on every database.

Release 1.4 (the base, with the base bench) and ECO 2 (with the patched bench) in the
closing run at commit 647b029 (run record "ECO 2"), four jobs, 63 s and 69 s in all:

==================================================  ==========  ==========
run                                                 1.4 base    ECO 2
==================================================  ==========  ==========
``irq_clear``                                       pass, 29 s  pass, 27 s
``irq_reset``                                       pass, 33 s  pass, 36 s
``irq_reset_race +race_max=12``                     pass, 48 s  pass, 50 s
``snap_reset``                                      pass, 9 s   pass, 10 s
the three with ``+pclk_ns=10.020``                  pass        pass
``sink_hold``, ``sink_hold_long``                   pass        pass
eleven case files (boundary, ``history_switch``,    pass        pass
``snap_err_*``, ``order_*``, ``reencode_rq_hold``)
bad netlist, ``irq_clear``                          fails       fails
==================================================  ==========  ==========

The bad netlist fails first with ``BENCH FAIL cycle 119: irq_clear, before any event:
IRQ_STATUS 0001, expected 0000``. Release 1.4 ran these in two states from zero, in 42 min
33 s, because the bench as it stood failed from X on ``scan_out`` and from random values on
the start state's valid outputs. Random start values are not run on the netlist.

Queued re-encodes
-----------------

The interface says that the requantizer serves two re-encode verdicts in verdict order
and that the second engine waits (interface, "Requests that meet"). A re-encode verdict
adds nothing to the fullness. The row's bits count when its re-encoded pass is judged,
and that comes only after the row's last ``rq_`` beat. A verdict that comes while another
slice's re-encode is queued or served therefore sees the fullness without that row's
re-encoded bits (design review DR-43).

The generator can now queue rows of different slices. The model judges their first passes
together and then their re-encoded passes, one after the other. The mark lies between the
fullness after the slices' opening rows and that fullness plus the smallest re-encoded
payload. Every queued row is then re-encoded and still over the mark in any order of the
other rows, and the generator fails unless each queued row would be accepted if judged
after another queued row's re-encoded pass. The cases therefore hold only if the block
queues the verdicts, and the bench, which judges each verdict against its own buffer
model, fails a block that does not. The large rows are of 64 beats, whose first 96 to 120
levels are 3,000 to 32,767. Halving them shrinks a payload of 362 bytes to 338, which is
why no mark can make two such rows re-encode in every order.

=============================  ======  ===================================================
case                           slices  what it holds
=============================  ======  ===================================================
``reencode_queued``            2       identical large rows wait on the held ``bs_`` sink
                                       with the same bytes in their output FIFOs, resume a
                                       cycle apart as the merge serves them in turn and end
                                       a cycle apart, so the second verdict enters the queue
                                       in the cycle in which the first leaves it
``reencode_queued_flowing``    2       slice 1's row codes 119 cycles longer than slice
                                       0's and is judged while slice 0's ``rq_`` beats leave
``reencode_queued_rq_hold``    2       slice 0's row codes 120 cycles longer than slice
                                       1's and is judged while slice 1's ``rq_`` beats wait
                                       on ``rq_ready``, held low for 300 cycles
``reencode_queued_three``      3       slice 0's row is served first with ``rq_ready`` held
                                       low, and the rows of slices 2 and 1 are judged about
                                       120 and 240 cycles later, so two verdicts wait
=============================  ======  ===================================================

Each case has an opening row and a closing row on every slice, the closing row accepted
over the mark. The cases take 2,880 to 4,282 cycles, under 0.1 s in Verilator and about
0.6 s in the four-state simulator.

The exact cycles come from the block's timing, which the model does not hold. We printed
them with a probe bound to the requantizer for these runs only, and not kept in the
project. Verilator, seed 1:

=============================  ==========================  ==================================
case                           re-encode verdicts (cycle)  requantizer
=============================  ==========================  ==================================
``reencode_queued``            slice 1 at 1793, slice 0    slice 1 from 1794 to 2084, slice 0
                               at 1794 as slice 1 leaves   from 2085 to 2373
                               the queue
``reencode_queued_flowing``    slice 0 at 1688, slice 1    slice 0 from 1689 to 1977 (first
                               at 1776                     ``rq_`` beat 1707), slice 1 from
                                                           1978 to 2295
``reencode_queued_rq_hold``    slice 1 at 1665, slice 0    slice 1 from 1666 to 2246 (first
                               at 1814                     ``rq_`` beat 1986), slice 0 from
                                                           2247 to 2853
``reencode_queued_three``      slice 0 at 1688, slice 2    slice 0 from 1689 to 2267, then
                               at 1856, slice 1 at 2002    slice 2 from 2268 (queue 2) to
                                                           2877, slice 1 from 2878 to 3512
=============================  ==========================  ==================================

Seeds 1 to 8 in Verilator and seed 1 in the four-state simulator give the same queueing.
In ``reencode_queued`` the verdicts always come in consecutive cycles, slice 0 first in five
of the eight seeds, since the order follows the engine that the merge serves first after
the ``bs_`` sink frees.

Bad input. A case built the same way whose slice 1 row holds 200 large levels codes for
1,926 cycles, so its verdict comes after slice 0's re-encoded pass. The block then accepts
the row, and the bench fails::

    BENCH FAIL cycle 2648: slice 1 row 1 accepted with no rq_ beat or tuser[0] before its qp_, case expects a re-encode

The model's tests fail a mark outside the window and a queued row whose verdict would also
hold after another's re-encoded pass (``reencode_queued: slice 0 row 1 is re-encoded also
after slice 1's re-encoded pass, so the case does not need the queue``).

Left open:

* The bench checks each slice's ``rq_`` beats and payloads, but not the order in which
  rows of different slices leave ``rq_``. An RTL copy whose requantizer takes the lowest
  waiting slice first serves slice 1 before slice 2 in ``reencode_queued_three`` and passes
  the bench (four-state simulator, seed 1). We saw the order with the probe only, and a
  check of it needs a change of the bench.
* No case makes two re-encoded rows end in the same cycle, where the lowest slice is
  judged first (interface, "Requests that meet"). In ``reencode_queued`` they end a cycle
  apart. With slice 0's row one cycle shorter, the rows ended in one cycle in seeds 1 and 3
  of the bench and two cycles apart in seeds 2, 4 and 5, so that variant was not kept.
* The ECO 2 configuration's extra bench does not list the new cases.

Release 1.5: unused contexts and assertions before reset
--------------------------------------------------------

Contexts. The binarizer selects ``SIG + 3*i + c`` with the neighbour flags cleared at every
group's last position, at reset and at a pass start, so position 0 always has *c* = 0 and
position 1 at most 1. Contexts 3, 4 and 7 are never selected, which the binarizer proof
of section "Mutants 101 and 105" already shows (``make -f tools/sim.mk proofs``, three of
three pass on the 1.5 RTL). Their state and checkpoint flops are gone, 42 flops in each
engine. Two assertions in each engine, ``a_context_read`` and ``a_context_written``, fail
if an item names one of them or the coder writes one back. A copy of the binarizer that
carries the neighbour count into the next group, in ``sink_hold_long`` (four-state
simulator)::

    ERROR: rtl/sbec_engine.sv:469: engine 1: an item named context 3, which the context file does not hold
    ERROR: rtl/sbec_engine.sv:473: engine 1: context 3, which the context file does not hold, was written
    BENCH FAIL cycle 531: bs_ slice 1 row 0 word 0: expected 4359cca2e513ce25 keep ff last 0 user 2, ...

On the 1.5 RTL no assertion fires in the 18 runs of ``make -f tools/sim.mk sim-poppy``, the
29 Verilator runs and the 15 case files.

First reset. Each domain keeps a record, in simulation only (``ifndef SYNTHESIS``), that
its synchronized reset has been high at two consecutive edges of its clock. The records
start at 0 from their initializers, which both simulators keep under a random start, and
every assertion of the domain is disabled while its record is 0 or its reset is high:

==================  ==============  =======================================================
domain              module          assertions
==================  ==============  =======================================================
``clk``, ``rst``    each engine     ``a_bin_in_pass``, ``a_context_read``,
                                    ``a_context_written``
``pclk``, ``prst``  APB bank        ``a_snap_data_stable``, ``a_irq_data_stable``
``clk``, ``rst``    core crossing   ``a_committed_stable``
==================  ==============  =======================================================

One edge is not enough. A first form set the record at any edge with the reset high, and
from three random seeds ``a_bin_in_pass`` still fired at the first edge, since the reset
synchronizer's random start can assert the reset for one edge only. Two edges are what a
reset of the specification's minimum length always gives. ``a_committed_stable`` fired
from random starts as well and takes the same record. Sign-off's equivalence and
synthesis see none of it: the netlist of 1.5 has no such register.

Random starts, the 32 runs (the design's 12 and the extra bench's 20) or two runs a seed,
every register random:

============================================  =========================  ===============
sweep                                         release 1.4 RTL            release 1.5
============================================  =========================  ===============
four-state simulator, random start, seeds     4 seeds fire (all runs)    320 of 320 pass
1 to 10, 32 runs
same, seeds 11 to 110, 2 runs                 49 seeds fire              200 of 200 pass
Verilator random start, seeds 1 to 10         4 seeds fire               320 of 320 pass
same, seeds 11 to 110, 2 runs                 56 seeds fire              200 of 200 pass
============================================  =========================  ===============

Each assertion still fires after its reset on a bad copy:

* ``a_bin_in_pass``, release 1.3's group former, ``sink_hold_long``:
  ``engine 1: a bin was coded outside the engine's coding pass, in state 3`` at 1,338,135
  ps, then ``BENCH FAIL cycle 101999: no transfer on any port for 100000 cycles``. From the
  random seeds that fired at 635 ps on 1.4, it fires at 1,338,135 and 1,330,635 ps.
* ``a_irq_data_stable``, the core loading ``irq_data`` one ``clk`` after its request rises:
  fires in 4 of the 32 runs, first at 4,328,700 ps in ``snap_reset``.
* ``a_snap_data_stable``, ``snap_data`` loaded 6 ``clk`` after the capture: fires in all 32.

The bench passes every run of the last two copies, so there only the assertions see the
fault. ``a_committed_stable`` was not tried on a bad copy. ``a_qp_latency`` is not
qualified by a first reset; it looks back 8 cycles for a reset and fired in no random
start. The stability assertions check only the two edges before a capture: a copy that
ors new events into an open set, or takes a snapshot word one clock late, passes both the
bench and the assertions in all 32 runs.

Mutants. The draw changed with the RTL. Sign-off's closing run catches 27 of 30 and 19 of
20 (bars 26 and 14). The survivors are those of section "Mutants" under new numbers, and
the two on contexts 3 and 4 have no flop left to mutate:

=======  =======================================  ============================================
mutant   change                                   same as (section "Mutants")
=======  =======================================  ============================================
19       bit 1 of the store slot counter          20, equivalent
         inverted where it is read
29       the first cycle of a history read        30, no input reaches it
         dropped from the slice's busy term
30       bit 16 of the grouper's zero gap         31, needs a gap of 65,536 zero levels in a
         stuck at 0                               row
103      ``pass_start`` dropped from the clear    105, proved unreachable from release 1.4
         of engine 1's current bin
=======  =======================================  ============================================

Release 1.6: the 1 GHz grade
----------------------------

Release 1.6 restructures units off the bin loop, moves the bin loop's table reads one
item ahead and adds an upper stage to the coder's low window (specification, "Coder
pipeline"). The testbench and its cases are release 1.5's, locked, with the revision
constant at 0x06.

RTL bench. Every run and case passes in the simulator's two-state build (19 runs, 18
cases with the three below), and the throughput run gives ``bin_rate_pm`` 944 (945 in
1.5). The engine, grouper and binarizer proofs pass with the coder's next-item register
in the engine's pass-start invariants. Before it was taken into the release, each unit's
change was checked on its own: the rate controller and settings side ran beside release
1.5's in a harness of their own for 400,000 cycles at 2, 3 and 4 engines with no output
difference, and the coders of 1.5 and 1.6 ran side by side on 20,000 random rows with
independent stalls and contexts repeating one and two items apart, with equal chunks,
context writes and byte counts (design review, review of release 1.6). A port trace of
the coincident, throughput and settings runs on both releases shows the quantizer 5
cycles after each last bin (6 for the second of two coincident row ends), ``bs_`` words
two cycles later than in 1.5, and equal ``qp_`` values where the row timing allows
(coincident, throughput).

New cases, each written for a surviving mutant and each seen failing on its bad copy:

.. list-table::
   :header-rows: 1

   * - case
     - what it does
     - bad copy that fails
   * - ``drain_stop``
     - a set with ``ROW_TIME`` 0 and a ``DRAIN`` above the fullness, committed after rows; the buffer must stay undrained across the switch
     - the row timer ticking on ``ROW_TIME`` 0 (mutant 24): a quantizer 26 where 27 is due
   * - ``target_power``
     - a first ``ROW_TARGET`` of 16384, whose logarithm has no fraction, over two frames
     - the logarithm's fraction case for ``2'd0`` never taken (mutant 16): a second-frame quantizer 6 for 11
   * - ``sink_hold_stall``
     - slice 0 stalls among repeated zero groups and one-level groups while slice 1 holds the sink
     - the byte cut behind a two-byte queue, as first written for 1.6: two rows end with a byte one below the reference

``sink_hold_stall`` found a fault of the first 1.6 RTL: the bit output's byte cut on a
registered decision lost a carry while the sink held the engine. The tests bisected it to
that change, which was taken back (run record "Release 1.6, 1 GHz speed grade").

Two and four engines. On the release RTL with ``NUM_ENGINES`` at 4, ``coincident``,
``throughput`` and ``random`` pass, and at 2 ``dense``, ``fullness``, ``reencode``,
``sink_hold`` and the case ``reencode_queued`` pass; ``a_qp_latency`` fires in none. At 2 engines they fail, in release 1.5 as in 1.6, because their cases
program ``SLICES`` = 3, which the specification does not allow (``SLICES`` is 1 to
``NUM_ENGINES``). The core then does what the specification says (slice 2's beats are
order errors coded by engine 0, and slice 2 gets no quantizer), while the cases expect a
third engine: a replay of the accepted beats through the model reproduces every word that
the block sent. A derivative with two engines needs its own cases.

The 1 GHz grade's bench. Sign-off of ``sbec_1g`` runs the same benches at a 1.0 ns
``clk``. When release 1.6 first landed, the design's bench passed there, but the bench
took any ratio other than 8 for a drifting ``pclk`` and swept 8 ``clk`` phases, so
``+test=irq_clear`` failed ("write started late", "6 of the 8 clk phases"), and the
three runs on a 10.020 ns ``pclk`` failed at their first edge that meets a ``clk`` edge
(DR-57). Coverage and mutants were then judged at the 800 MHz grade alone. Section
"Release 1.6 at both grades" gives the mended runs.

Mutants. Sign-off's draw on the first 1.6 RTL left 3 of 30 and 3 of 20 before the new cases:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 16
     - the case ``2'd0`` of the logarithm's fraction never taken
     - caught by ``target_power``
   * - 18
     - bit 1 of the store slot counter inverted
     - equivalent, as mutant 20 of section "Mutants"
   * - 24
     - ``ROW_TIME`` 0 no longer stops the row timer
     - caught by ``drain_stop``
   * - 103
     - the copy of the state after the bin for the forwarded lookup reloaded while the coder is stalled
     - survived this draw: it differs when the coder stalls with two bins of one context in the current and next registers and different bins; ``sink_hold_stall`` reaches such stalls in engine 0 and the drawn mutant sits in engine 2; caught by ``sink_hold_stall_engines`` (section "Release 1.6 at both grades")
   * - 106
     - ``pass_start`` dropped from the clear of the current item
     - equivalent: the engine proof shows the next and current items empty at every pass start
   * - 108
     - bit 5 of the bit output's count stuck at 0 in the cut
     - drawn in the byte cut that was taken back; gone with it

The closing run's draw, on the release RTL with the new cases, catches 28 of 30 and 18 of
20, as does the design's own bench alone, which binds at a release (bars 26 and 14). Its
survivors are 18 (the slot counter, equivalent), 28 (the first cycle of a history read
dropped from the slice's busy term, mutant 30 of section "Mutants", which no input
reaches), 102 (mutant 103 above under a new number, caught since by the case of section
"Release 1.6 at both grades") and 106 (equivalent, proved).

What these runs do not reach: ``a_qp_latency`` accepts any quantizer of the slice within
8 cycles, so it checks neither the 5-cycle figure nor 4 + k, which the port trace above
covers for the runs it traced.

Release 1.6 at both grades
--------------------------

The RTL, constraints and layout are those of release 1.6 (revision 0x06). The testbench
now follows the ratio R of the ``pclk`` period to the ``clk`` period, so that its crossing
runs judge the 1 GHz grade (R = 10) as they judge the 800 MHz grade (R = 8).

Clock ratio
~~~~~~~~~~~

* The bench takes both periods as simulated, in ps. The phase of the two clocks drifts
  only where ``pclk`` is not a whole number of ``clk`` periods; 10 ns against 1.0 ns is
  whole, as 10 ns against 1.25 ns is.
* The idle crossing raises its event at each of the R ``clk`` edges of a ``pclk`` cycle,
  and the run must see all R phases. The phase sweeps of ``irq_reset``,
  ``irq_reset_race``, ``snap_reset`` and ``reset_apb``, and the random phase of each
  reset case, take R phases too.
* Sweeps across a crossing were written in ``clk`` cycles for R = 8, while a crossing
  takes its time mostly in ``pclk`` cycles. Each such bound is scaled by R / 8, so the
  sweeps span the same time at both grades (DR-56): the second event while a set is in
  flight, the ``rst_n``, ``presetn`` and both-reset sweeps of ``irq_clear``, the reset
  cases of ``irq_reset`` (both resets still fall together, 10 ``pclk`` cycles after the
  start), its cases as a handshake closes, the race offsets and the ``rst_n`` sweep of
  ``snap_reset``.
* The steering writes of ``irq_clear`` (one ``pclk`` cycle before an arriving set, in
  its cycle and one after) start at their edge whichever edge the set arrives at. Where
  the write one cycle ahead would fall before the row, which a drifting ``pclk`` can do
  at the 3rd edge, the row waits while the write starts. A set before the 3rd edge after
  its row fails on its own (DR-54).
* The bench fails at its start unless R is within 0.05 of 8 or 10 (DR-55).
* Every bound stays in ns as before. No check was dropped or made to depend on the grade.

The drifting twins run on a ``pclk`` of 10.020 ns at 800 MHz and 10.030 ns at 1 GHz. A
10.020 ns ``pclk`` meets a 1.0 ns ``clk`` edge every 50 ``pclk`` cycles, which the crossing
model cannot order (DR-57). At 10.030 ns the edges stay 5 ps off the ``clk`` grid and
fall at 100 distances after a ``clk`` edge, 10 ps apart. At R = 10 on the fixed ratio the
bench counts 2 distances, because one distance lies on a 10 ps boundary and rounds to
either side.

At 1.25 ns each of the 27 extra runs of release 1.6 prints exactly what it printed
before the change, line for line, in Verilator; only the simulator's closing report
differs. At 1.0 ns all 28 extra runs and the design's twelve runs pass. Sweep counts from
Verilator, at ``pclk`` 10 ns:

.. list-table::
   :header-rows: 1

   * - run and sweep
     - 1.25 ns
     - 1.0 ns
   * - ``irq_clear``, idle crossing: latest set (bound), phases
     - 33.065 ns (35.0), 8 of 8
     - 32.190 ns (34.0), 10 of 10
   * - ``irq_clear``, set in flight: latest second set (bound)
     - 89.315 ns (101.25)
     - 91.190 ns (99.0)
   * - ``irq_clear``, steering: edge of the set after its row
     - 4th
     - 3rd
   * - ``irq_clear``, ``rst_n`` sweep: sent and arrived, dropped in ``core_flags``
     - 51, 45
     - 64, 56
   * - ``irq_clear``, ``presetn`` sweep: arrived before, in flight and dropped, held and sent after
     - 16, 6, 16
     - 21, 7, 20
   * - ``irq_reset``, ``presetn`` as a handshake closes: distances 0 to 3, dropped in flight, held
     - 8, 8, 6, 6; 8; 20
     - 10, 10, 7, 8; 10; 25
   * - ``irq_reset_race`` (``rst_n`` of 8 to 12 cycles): cases, old set not once, new set lost
     - 1,280, 0, 0
     - 2,000, 0, 0
   * - ``snap_reset``, ``rst_n`` sweep: from the request to after the capture
     - 23.065 ns before, 53.750 ns after
     - 23.190 ns before, 54.000 ns after

Before the scaling, ``snap_reset`` at 1.0 ns reached only 31.0 ns after the capture, and
``irq_reset`` reached one set dropped in flight as a handshake closes on RTL and none on
the routed netlist, where the run failed.

Bad copies
~~~~~~~~~~

Three faulty copies of the RTL, kept as patches in tests/cases/bad_rtl/, each run
``irq_clear`` in Verilator (``make sim-bad``, at ``SIM_PERIOD`` 1.25 and 1.0). The RTL's
own assertions are switched off there, so that the bench alone must catch each copy (with
them on, ``a_irq_data_stable`` stops the one-flop request copy first), and no copy is
judged unless the RTL passes the same run.

.. list-table::
   :header-rows: 1

   * - copy
     - 1.25 ns
     - 1.0 ns
   * - release 1.1's ``IRQ_STATUS`` clear: a write of 1 clears the APB copy only, and
       ``core_flags`` keep every event until a snapshot takes them
     - caught, 21 failures: ``irq_clear, order error after a write of 1: IRQ_STATUS set
       at 1938.700 ns, before the order error at 1963.135 ns``
     - caught, 21 failures: ``irq_clear, order error after a write of 1: IRQ_STATUS set
       at 1588.700 ns, before the order error at 1610.510 ns``
   * - the event request's synchronizer into ``pclk`` cut to one flop
     - caught, 25 failures: ``crossing model: 0 delays from a bad beat to core_flags
       explain apb_irq, expected one``
     - caught, 27 failures: the same line, first mismatch at ``pclk`` edge 32, and
       ``the set arrived at the 2th pclk edge after its row, before the synchronizer and
       IRQ_STATUS could take it``
   * - the acknowledge's synchronizer into ``clk`` cut to one flop
     - not caught
     - not caught

The copy of release 1.1 maps its next state of ``core_flags`` exactly; the held flags go
over again at every idle handshake, in place of 1.1's synchronized flags, so after a
write of 1 the bit reads 0 for up to one handshake before it comes back, where 1.1 kept
it at 1.

The acknowledge copy is a listed miss, and ``make sim-bad`` fails on it. It closes each
handshake one ``clk`` cycle earlier. With 8 or 10 ``clk`` cycles to a ``pclk`` cycle the
next set still leaves in the same ``pclk`` cycle and arrives at the same edge, so its
``irq_clear``, ``irq_reset`` and ``snap_reset`` output is line for line the RTL's at both
grades, and ``irq_clear`` with seeds 2 to 5 passes too. Only an event raised in that one
``clk`` cycle while other flags wait would change which set carries it, and no run builds
that case.

Engine 2's stall
~~~~~~~~~~~~~~~~

Mutant 102 of sign-off's draw reloads engine 2's copy of the state after the bin, kept
for the forwarded lookup, while the coder is stalled. It shows only when the coder stalls
with two bins of one context in its current and next items and the bins differ, which
``sink_hold_stall`` reaches in engine 0 alone.

The case ``sink_hold_stall_engines`` repeats that stall on all three engines. In each of
its 64 rounds slice 2's row of zeros holds the sink while every slice codes a row of 128
beats: large levels (19 or 20 on slices 0 and 1, four fewer on slice 2), then two zero
groups and a group with one level of 1 at position 12 or 13, repeated. Each coder stalls
among these groups, and in 8 to 12 rounds of each engine the flags of the second zero
group and of the one-level group, bins 0 and 1 of context 0, are then its current and
next items. The other cases are unchanged byte for byte. The run takes 0.7 s.

Mutant 102 fails it at both grades, on a copy of the RTL and in sign-off's mutant bench:

* 1.25 ns: ``BENCH FAIL cycle 2730: bs_ slice 2 row 4 word 8: expected 6fe8ae8544058e77
  keep ff last 0 user 2, seen 6f28af8544058e77 keep ff last 0 user 2``
* 1.0 ns: ``BENCH FAIL cycle 2884: bs_ slice 2 row 4 word 8``, with the same words.

The same change in engine 0 or engine 1 alone fails it too, while ``sink_hold_stall``
catches it in engine 0 only.

Results
~~~~~~~

The closing run at commit f921826 (``make signoff SIGNOFF_ARGS=--record`` from a clean
clone, run record "Release 1.6, 1 GHz speed grade", section "Both grades signed off")
judged both grades with the same benches:

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz (``sbec``)
     - 1 GHz (``sbec_1g``)
     - 800 MHz at 17b330b
   * - coverage, lines and branches
     - 98.7%, 98.1%
     - 98.7%, 98.1%
     - 98.7%, 98.1%
   * - the design's own bench alone
     - 98.5%, 96.4%
     - 98.4%, 96.3%
     - 98.5%, 96.4%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - the design's own bench alone
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - extra bench on the routed netlist, from X
     - 28 runs pass at 1.25 ns
     - 28 runs pass at 1.0 ns
     - 27 runs at 1.25 ns
   * - ``bench_bin_rate_pm``
     - 944
     - 944
     - 944

The survivors at both grades are 18 (the slot counter, equivalent), 28 (the first cycle
of a history read dropped from the slice's busy term, which no input reaches) and 106
(equivalent, proved). The draw is the same as at 17b330b, since the RTL is.

What these runs do not reach: the acknowledge synchronizer of one flop above; ratios
other than the two grades, which the bench refuses; an event raised in the one ``clk``
cycle in which a shorter acknowledge path would change which set carries it.

Release 1.7: the 2:1 derivative
-------------------------------

The derivative ``sbec_wide`` is the release 1.6 RTL with the same testbench, cases and
extra bench. Only its netlist is new: its own synthesis at 1.25 ns and its own layout.
So the RTL runs repeat what ``sbec`` proves, and the netlist runs are the new evidence.

Where the derivative's netlist runs:

* Sign-off's gate-level runs (``gatesim``) take the design's twelve case runs on the
  derivative's synthesized and final netlists, from three random starts and from all
  ones. Sign-off's ``equiv`` proves the final netlist equal to the synthesized one, and
  ``rtl`` holds it to the RTL.
* CI proves the derivative's placed netlist equal to the RTL (``make equivalence
  LEVEL=sbec_wide``).
* ``make signoff`` runs the project's netlist checks on the derivative's routed netlist:
  the scan shift through all 16 chains, the four-state reset simulation, and the extra
  bench's 28 runs from X at 1.25 ns, each with its bad input.
* Coverage, mutants and the throughput run are judged on the RTL again in the
  derivative's sign-off, with the configuration's extra bench. They give the figures of
  ``sbec``, since the RTL and the benches are the same.

The closing run at commit 8b29f55 (``make signoff SIGNOFF_ARGS=--record`` from a clean
clone, run record "Release 1.7, 2:1 derivative") gave at ``sbec_wide``:

==================================================  ===============================
figure                                              ``sbec_wide``
==================================================  ===============================
coverage, lines and branches                        98.7%, 98.1%
mutants, all and control                            28 of 30, 19 of 20
``bench_bin_rate_pm``                               944
gate-level runs, synthesized and final netlists     24 of 24
extra bench on the routed netlist, from X           28 runs pass at 1.25 ns
scan shift, 16 chains                               pass; the cut chain fails
four-state reset                                    pass; the short reset fails
==================================================  ===============================

The survivors are those of ``sbec`` (18, 28 and 106), as the RTL is the same. The bad
netlists fail with the lines of the 1.5:1 part (``BENCH FAIL cycle 119: irq_clear,
before any event: IRQ_STATUS 0001, expected 0000`` for the extra bench). Nothing in the
testbench, the cases or the extra bench changed for release 1.7, and the open items of
"Release 1.6 at both grades" stand for the derivative too.

Reset edges and switches at frame ends
--------------------------------------

Three directed runs hold the RTL to rules of the specification that matter in one cycle
only, which no case file places. Each makes its own rows and reads no case file. They run
in Verilator and in the four-state simulator (``make sim``), and in the extra bench of the
three sign-off configurations at the grade's own ``clk``. There they keep the whole ratio
of ``pclk`` to ``clk``, because ``switch_capture`` brackets a capture by its distance from
a ``pclk`` edge.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``reset_edge``
     - ``rst_n`` falls with one handshake active: ``lv_ready`` with a row's first beat
       offered, or ``bs_tvalid``, ``qp_valid`` or ``rq_valid`` (a re-encode) held by its
       ready low. The ready rises for E3, the third ``clk`` edge with ``rst_n`` low, where the
       reset applies. All four outputs must be low after E2, and no transfer may complete
       from E3 until 2 edges after ``rst_n`` rises. Then ``presetn`` falls for 6 ``pclk`` edges
       with a write to ``ROW_TIME`` in its access phase at P1, P2, P3 or P4, and an access is
       held across the release.
   * - ``switch_late``
     - three slices, 2 rows of 3 beats, ``ROW_TIME`` 31 and ``DRAIN`` 112. A copy of the
       active set is pending and a set with ``ROW_TIME`` 0 and ``DRAIN`` 7 waits behind it.
       Slice 1 ends its frame first, then slices 2 and 0 in consecutive judge cycles, so the
       copy takes effect at slice 0's judgement and its row timer starts there. A second
       frame brings in the set with ``ROW_TIME`` 0, which stops the drain, so
       ``SNAP_FULLNESS`` counts every tick. A last trial repeats the case with ``MARK`` 300
       in the pending set, and slice 0's next quantizer must take it.
   * - ``switch_capture``
     - one slice, 2 rows of 1 beat, ``ROW_TARGET`` 0xFFFF (every quantizer from history is
       ``QP_MIN``), ``QP_MIN`` 0 and ``ROW_TIME`` 20 to 40. A set with ``QP_MIN`` 48,
       ``ROW_TIME`` 10 and ``DRAIN`` 9 is committed around the judge cycle of frame 2's last
       row, over 25 trials (31 at 1.0 ns) one ``clk`` cycle apart. The next two quantizers
       must be 48 and 48 with the row timer from that judgement, or 0 and 0 with the set in
       force from frame 3's end. A set with ``ROW_TIME`` 0 then stops the drain, so
       ``SNAP_FULLNESS`` shows which.

How the cases are reached
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench does not look inside the block, so it places every judgement from the ports. With
``qp_ready`` held high the quantizer queue falls through, and a result leaves 3 cycles after
its judgement. The two switch runs take each judge cycle from that, and the model then knows
the cycle in which each set takes effect and its row timer starts.

* ``switch_late`` starts slice 2's last row at each phase of the store's slot counter, and
  slice 0's 2 cycles before to 4 cycles after it, with the beats of both rows two cycles
  apart (28 trials). Three trials end slice 2's and slice 0's frames in consecutive judge
  cycles after slice 1's. The run fails when none does, and the ``MARK`` 300 trial repeats
  the first that does.
* In ``switch_capture`` the capture's cycle is fixed against a ``pclk`` edge, which the
  bench takes as its reference, and frame 2's last row starts 0 to 3 ``pclk`` cycles after
  it. A trial in which the set waits for frame 3's end and a trial judged one cycle later
  in which it takes effect at frame 2's end bracket the capture, which then fell in the
  judge cycle of one of them. The run fails when no such pair exists.
* The ports cannot show in which cycle a set is captured. While the commit is open the
  model tries each frame end with the set captured before its judgement, and else after it.
  The quantizers that follow must agree with its choice.

We confirmed both cases once with probes bound into the block in a simulation outside the
project. In ``switch_late`` the three reached trials judge slices 2 and 0 in consecutive
cycles, and in ``switch_capture`` at 1.25 ns the core captures the set in the judge cycle
of the trial 58 cycles after the reference edge.

APB reset edges
~~~~~~~~~~~~~~~

The specification bounds ``apb_pready`` on both sides of the reset. It is low from the
second ``pclk`` edge with ``presetn`` low, so nothing completes from P3, where the
synchronized reset applies, and it is high again after R3 (R1 is the first edge with
``presetn`` high), so an access held across the release completes at R4. The run holds
the block to those edges.

.. list-table::
   :header-rows: 1

   * - seen
     - required, revision 0x07
     - revision 0x06
   * - ``apb_pready`` after P1 to P5
     - 1 0 0 0 0
     - 1 1 0 0 0
   * - ``apb_pready`` after R1 to R4
     - 0 0 1 1
     - 0 0 1 1
   * - a write in its access phase at P3
     - waits, completes at R4
     - completes at P3

Results
~~~~~~~

On revision 0x07 the three runs pass in Verilator at 1.25 ns and 1.0 ns, with the 37
other runs of ``make sim-verilator``. On the RTL of release 1.7 (revision 0x06) they fail,
which shows that each reaches its case. First lines at 1.25 ns in Verilator:

.. list-table::
   :header-rows: 1

   * - run
     - result on revision 0x06
   * - ``reset_edge``
     - 13 failures. ``reset_edge lv_: handshake outputs after E1..E4 lv_ready
       1100 ...``, the same for ``bs_tvalid``, ``qp_valid`` and ``rq_valid`` (each 1100),
       ``lv_ transfer completed at E3, in the core reset`` and the like for each port, and
       ``apb_pready after P1..P6 110000, expected 100000`` in each APB case
   * - ``switch_late``
     - 6 failures. ``SNAP_FULLNESS 944, expected 1032 less the drain`` in two of the three
       reached trials, and with ``MARK`` 300 ``qp_ for slice 0 ... seen 26; base 26,
       expected qp 32 (F 536)``
   * - ``switch_capture``
     - 4 failures. ``quantizers 0 and 48 after frame 2's last row (judged 58 cycles after
       the reference pclk edge)``, and no bracketing pair

The same runs fail where a tick of the old row timer falls in the cycle after the
judgement that completes a switch, because revision 0x06 restarted the timer one cycle
late. In ``switch_late`` the trial at phase 2 and lag 4 shows it, and at 1.0 ns seven
trials of ``switch_capture`` do. Revision 0x07 restarts the timer in the judge cycle.

What these runs leave open:

* A drifting ``pclk`` moves the capture against the reference edge, so ``switch_capture``
  brackets it only at the whole ratios of the two grades.
* One of the three reached trials of ``switch_late`` (phase 0, lag 1) passes on revision 0x06,
  because no tick of the old timer falls between the judgement and the next tick of the
  restarted one. The late switch shows in the other two and in the ``MARK`` 300 trial.
* ``reset_edge`` checks the edges around ``rst_n`` rising only as every run does (outputs
  low until 2 edges after it rises).

Release 1.8 at every level
--------------------------

The closing run of release 1.8 (commit db98c7b, run record "Release 1.8, revision 0x07")
judged revision 0x07 at each level with the bench, its cases and the three runs above:

========================================  ==================  ==================  ==================
check                                     ``sbec``            ``sbec_1g``         ``sbec_wide``
========================================  ==================  ==================  ==================
coverage, lines / branches                98.8% / 98.2%       98.8% / 98.2%       98.8% / 98.2%
the design's own bench alone              98.7% / 96.5%       98.6% / 96.4%       98.7% / 96.5%
mutants, all / control                    28 of 30, 19 of 20  28 of 30, 19 of 20  28 of 30, 19 of 20
gate-level runs of the design's bench     24 of 24            24 of 24            24 of 24
extra bench on routed netlist, from X     31 runs pass        31 runs pass        31 runs pass
========================================  ==================  ==================  ==================

The survivors are 18 (the slot counter, equivalent), 28 (the first cycle of a history read
dropped from the slice's busy term, which no input reaches) and 106 (equivalent, proved),
as in release 1.7.
