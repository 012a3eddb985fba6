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
away from the mark by more than any other slice's rows can move it.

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

ECO 1 (revision 0x02)
---------------------

ECO 1's test patch (``eco/eco1_tests.patch``) applies to the bench in the ECO's copy.
Every ``rst_n`` pulse of the bench lasts 32 ``clk`` cycles, as revision 0x02 asks, and
``ID[7:0]`` must read 0x02. The twelve runs above pass in the copy with the patched bench. The bench
takes at most twelve runs, so the new run stands as a bench of its own in the ECO's
sign-off configuration, and CI runs it in the simulator beside the sign-off bench.

=================  =============================================================================
run                what it covers
=================  =============================================================================
``irq_clear``      the failing case of release 1.2 (``IRQ_ENABLE`` = 1, one beat with a wrong
                   ``beat`` index, a write of 1 to ``IRQ_STATUS``, which must then read 0 with
                   ``apb_irq`` low), an event after the write, writes of 0 and of other bits,
                   an event at each of the 8 ``clk`` phases of a ``pclk`` cycle against the
                   idle bound, 96 second events while a set is in flight against the busy
                   bound, writes steered to the cycle before, of and after an arriving set,
                   ``SNAP`` with the flag set and in flight, ``rst_n`` alone in each of 96
                   cycles of a crossing, ``presetn`` alone across a set's crossing, and both
                   resets (DR-20, DR-24, DR-27)
=================  =============================================================================

On release 1.2's RTL the same bench fails, and its first failure is the failing case::

    BENCH FAIL cycle 327: irq_clear, one order error: IRQ_STATUS 0001 in the access after a write of 0001, expected 0000
    BENCH FAIL cycle 327: irq_clear, one order error: apb_irq still high at the pclk edge after the write of 0001

``make eco1-case-on-release`` runs that and fails if the run passes or if its first
failure is another; it failed as it should when given the ECO's RTL. Of 23 single-edit
faults put by hand into the ECO's RTL, 18 failed ``irq_clear``. What the run does not
reach:

* The specification gives no delay from a level beat to the event it raises. The bench
  allows 3 ``clk`` cycles and the RTL takes 2, so a one-cycle slip there passes.
* The clocks keep a fixed 8:1 ratio and phase, so only 8 relative phases occur.
  Near-coincident edges and missed synchronizer edges, and so the silicon bounds, are
  not simulated.
* A one-cycle slip on the core side of the handshake cannot be told at the ports with
  ``pclk`` at 8 ``clk`` cycles, nor can an unreset acknowledge synchronizer.
* Only ``ORDER_ERR`` is raised in the run; the other three bits are checked for value at
  the end of the case runs. ``apb_irq`` held high by another enabled bit is not tested.
* A write of 1 meeting an arriving set in its cycle is covered by the three steered
  writes only.
* The 8-cycle ``rst_n`` of revision 0x01 lost no event in a trial, so the bench does not
  show why revision 0x02 asks for 32 (DR-20 rests on the review's case).
* The netlist reset simulation runs with 32-cycle ``rst_n`` on the ECO's layout; scan
  capture is not simulated (DR-26).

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
                                                  Limits of this design)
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
101      restored context value inverted          not analysed; control logic passes at 18 of 20
105      a pass start dropped from the coder's    not analysed; control logic passes at 18 of 20
         current-bin valid
=======  =======================================  ==============================================

Since nothing fails under the bars, ``signoff/pending`` holds no row for these.
