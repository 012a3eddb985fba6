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

Both attempts ran the whole flow to GDS and were timed by sign-off (``--only timing``,
own output folders). Flow slack is the route stage's own figure at SS.

=====  =============================  ==========  ========  =========  ========  ========  =======
run    RTL and flow                   placed      flow      sign-off   sign-off  cells     SLVT
                                      WNS (ps)    routed    1 GHz SS   800 MHz   placed
                                                  (ps)      (ps)       SS (ps)
=====  =============================  ==========  ========  =========  ========  ========  =======
P0     release 1.5's RTL, flow at     -73.1       +85.0     +95.5      +283.0    61,260    7.0%
       1 GHz (commit 1a19ab4)
I1     release 1.6's RTL (commit      +1.2        +54.4     +63.3      not run   70,337    9.1%
       8c325b9)
=====  =============================  ==========  ========  =========  ========  ========  =======

* P0. Synthesis and repair at 1.0 ns closed release 1.5's RTL without a change: every
  class of "1 GHz speed grade" came to +95 ps or more at sign-off, with 641 more placed
  cells and 4,275 SLVT cells. Its worst path was the controller's quantizer select
  (``u_rc.hold_cx`` to ``u_rc.current_qp``, +94.9 ps with the flow's timer on sign-off's
  parasitics). At placement it missed by 73.1 ps on the core reset's fanout, which
  repair buffers.
* I1. With the RTL changes every register-to-register class lies at +114 ps or more.
  The worst path is now the ``bs_tready`` input into the merge's clock gates (+67.7 ps,
  flow timer on sign-off's parasitics), a port class that no RTL change touched: the
  gates' clock pins are 67 ps earlier than the registers' mean arrival, from which the
  625 ps budget counts. In P0 the same class had +100.5 ps. The layout's cells grew by
  9,077 (15%), of which 4,759 come from synthesis and the rest from repair at the higher
  utilization (67.9% after the tree, against 64% in P0).

I1 is taken, since it is the RTL that the diagnosis asks for: its register-to-register
paths have 20 to 100 ps more than P0's at 1 GHz. Its lower figure is a port path of
the merge's clock gates, which is 63 ps clear of the budget.

RTL changes
-----------

Each change names its class from "1 GHz speed grade". Cells are the unit's cells at
synthesis (flow at 1 GHz) before and after the change, and slack is the class's worst at
placement with ideal clocks, before (release 1.5's RTL) and after the change, on the
change's own placement. One placement of the same netlist varies by 30 to 60 ps on
these classes, so single figures carry that spread.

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
     - engine 11,050 to 11,030
     - ``add_shift`` to ``sum_term`` +17.0 to over +150; ``sum_shift`` to ``chunk_bits``
       +10.3 to +80.8 (``upper_*`` to ``chunk_bits``)
   * - bit output tail and stall
     - Taken back (below): bytes were cut on a registered decision behind a two-byte
       queue, with an input stage that split off each chunk's carry
     - engine +700 while it stood
     - ``repeat_left`` to ``tail`` +2.9, ``packer.fill`` to ``tail`` +10.1 and
       ``fifo.count`` to ``tail``: paths gone while it stood; ``tail`` to ``tail`` +86.8
   * - bit output (FIFO)
     - The output FIFO registers full and valid from both pop outcomes, and reads
       through a one-hot pointer
     - engine +50
     - ``count`` to ``count`` +4.9 to +134
   * - binarizer level string
     - One-hot level select; a level above two gets its remainder code the cycle after
       its load, while its first two context-coded bins go out
     - engine 11,184 / 10,907 / 11,049 to 10,679 / 10,933 / 10,708 (with the group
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
     - engine 11,555 / 11,564 / 11,388 with the loop changes
     - -28.5 to over +120 (read), +55.2 from the new register; the range loop +62.9 to
       +47.1
   * - quantizer select and clamp
     - The judged slice is picked a cycle ahead; every slice's next quantizer base is
       formed in parallel and clipped with a one-hot step; the re-encode offset joins
       the logarithm's constants
     - controller 4,774 to 6,039 (all controller changes)
     - ``hold_slice`` to ``hold_cx`` -61.9 to +6.9; ``hold_cx`` to ``current_qp``
       -30.7 to -3.3
   * - buffer fullness
     - The fullness sums and overflow compares are formed for each start value in
       parallel with prefix carries and a carry-save adder; the picked event's bytes
       are registered; ``MARK`` plus ``DRAIN`` is kept as a register of the settings
     - (as above); settings crossing 2,213 to 2,461
     - ``full`` to ``full`` +12.2 to +31.7; ``full`` to the verdict flags +34.5 to +140.9
   * - settings into the controller
     - The active and pending sets are held clipped, so the controller reads row counts
       and limits from flops; read addresses are formed for both row counts
     - (as above)
     - ``active`` to ``ram_address`` +29.5 to +30.2
   * - controller SRAM read
     - History read data reduced by 4-bit groups in its own cycle
     - (as above)
     - +49.7 to +69.4
   * - row-end bytes
     - The event's bytes are registered in the controller and the re-encode offset is
       folded into the logarithm
     - (as above)
     - +24.4 to +70.7
   * - ``qp_ready`` input (views)
     - The quantizer queue's next state is formed for both outcomes from registers and
       ``qp_ready`` selects last (design review DR-51)
     - controller (below, at the closing run)
     - the input's path from 10 cells to one select
   * - intake FIFO
     - An empty flag for each engine's word queue; queued-word counts stepped for both
       pop outcomes; the descriptor compared for both queue states; the head word and
       the descriptor registered apart
     - intake 6,439 to 6,718
     - ``fifo_words`` to ``cmd_data`` +55.7 to +35.3, the command data register over
       +150

The byte cut behind a two-byte queue lost a carry while the stream sink held the engine.
A case written for a surviving mutant, ``sink_hold_stall`` (slice 0 stalls among repeated
contexts while slice 1 holds the sink), ends two of its 64 rows with a byte one below the
reference on it, and passes on release 1.5's byte cut. The tests bisected it to that one
change, which was taken back; the bit output's class is left to repair, which closed it in
P0 (+112.1 ps). The case stays in the extra bench and CI.

The requantizer's class (-2.7 ps on the routed 1.5 layout) took no RTL change: two
changes that computed both halves of a word in parallel cost 716 cells for no gain that
one placement could show, and were left out. Repair closes it (over +200 ps in P0 and +171.0 ps in I1, flow timer on sign-off's
parasitics).

Cycle figures
-------------

* An item codes one cycle later after the binarizer (the next-item register).
* A row's bytes reach the packer one cycle later after its last bin (the window's upper
  stage).
* Unchanged: ``end_valid`` one cycle after the terminating bin with the row's bytes; the
  first ``qp_valid`` 5 cycles after a row's last bin and the k-th coincident one after
  4 + k, at most 8 for four engines; the history read of three cycles.
* ``bench_bin_rate_pm`` is 944 (945 in release 1.5), from the throughput run.
