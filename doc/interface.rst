Storksbill-EC interface
=======================

This is what integration and verification see of ``sbec``: its ports, its
registers, and the outcome wherever two requests meet on one address or resource.
Formats of the level beats, records, payloads and the rate-control rules are in the
specification (Storksbill-EC specification, sections "Level beats" to "Merge").

Ports
-----

All ports but ``pclk``, ``presetn`` and ``apb_*`` are on ``clk``. Every
valid/ready port follows the AXI rule: a transfer happens in a cycle with both high,
a source never drops ``valid`` or changes its data before the transfer, and
``ready`` may wait for ``valid``. Data outputs mean nothing while their ``valid`` is
low, and a sink must not read them then: release 1.6 drives ``qp_value`` and
``qp_slice`` with other values there than earlier releases.

==================  =====  ======  ==========================================================
port                dir    width   meaning
==================  =====  ======  ==========================================================
``clk``             in     1       core clock, 1.25 ns (1.0 ns in the 1 GHz grade)
``rst_n``           in     1       core reset, active low, at least 8 ``clk`` cycles (revisions below)
``pclk``            in     1       APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in     1       APB reset, active low, at least 4 ``pclk`` cycles with ``clk`` running
``lv_valid``        in     1       level beat valid
``lv_ready``        out    1       level beat accepted
``lv_data``         in     128     four levels, slice, flags, beat and row index
``qp_valid``        out    1       next row's quantizer valid
``qp_ready``        in     1       quantizer accepted
``qp_value``        out    8       quantizer, 0 to 51
``qp_slice``        out    2       slice of that row
``rq_valid``        out    1       re-quantized beat valid
``rq_ready``        in     1       beat accepted
``rq_data``         out    64      four re-quantized levels, lane 0 in [15:0]
``rq_last``         out    1       last beat of the row
``rq_slice``        out    2       slice of the row
``bs_tvalid``       out    1       AXI4-Stream payload word valid
``bs_tready``       in     1       word accepted
``bs_tdata``        out    64      payload bytes, first byte in [7:0]
``bs_tkeep``        out    8       valid bytes of the word
``bs_tlast``        out    1       last word of a row payload
``bs_tid``          out    2       slice
``bs_tuser``        out    2       [0] payload discarded, re-encoded payload follows; [1] first row of the slice in a frame
``apb_psel``        in     1       APB select
``apb_penable``     in     1       APB access phase
``apb_pwrite``      in     1       APB write
``apb_paddr``       in     12      byte address, bits [1:0] ignored
``apb_pwdata``      in     32      write data
``apb_prdata``      out    32      read data
``apb_pready``      out    1       high but while ``presetn`` is in effect (specification, "Clocks and resets")
``apb_pslverr``     out    1       error response
``apb_irq``         out    1       interrupt, level, on ``pclk``
``scan_en``         in     1       scan shift enable
``scan_in``         in     16      chain inputs
``scan_out``        out    16      chain outputs, low until the chains are stitched
==================  =====  ======  ==========================================================

Registers
---------

Registers are 32 bits at word addresses. Reads of unused bits and addresses return
0, writes to them and to read-only registers are ignored, and only a refused commit
gives ``apb_pslverr``. Every access takes two ``pclk`` cycles (no wait state).

Settings (staging set, read back as written, fields clipped where used):

=======  ==============  ==========  ============  ==============================================
addr     name            bits        reset         meaning
=======  ==============  ==========  ============  ==============================================
0x020    ``SLICES``      [2:0]       3             active slices, 1 to ``NUM_ENGINES`` (0 is 1)
0x024    ``ROWS``        [8:0]       16            rows per slice in a frame, 1 to 256 (0 is 1), with
                                                   ``SLICES`` x ``ROWS`` at most 256
0x028    ``BEATS``       [14:0]      480           beats per row, 1 to 16384 (0 is 16384)
0x02C    ``ROW_TIME``    [23:0]      0             ``clk`` cycles per row time, 0 stops the drain
0x030    ``DRAIN``       [23:0]      0             bits drained each row time
0x034    ``MARK``        [23:0]      0xFFFFFF      overflow mark in bits
0x038    ``ROW_TARGET``  [15:0]      1024          target payload bytes per row (0 is 1)
0x03C    ``QP_LIMITS``   [5:0]       0             ``QP_MIN``
                         [13:8]      51            ``QP_MAX`` (values above 51 are 51)
0x040    ``SLICE_QP``    [5:0]       26 in each    slice 0 quantizer; [13:8], [21:16], [29:24] slices 1 to 3
                                     field
                                     (0x1A1A1A1A)
=======  ==============  ==========  ============  ==============================================

Control and status:

=======  ===================  ======  ===================================================
addr     name                 access  meaning
=======  ===================  ======  ===================================================
0x000    ``ID``               RO      [31:12] 0x5BEC0, [11:8] ``NUM_ENGINES``, [7:0] revision (below)
0x004    ``CTRL``             W       [0] ``COMMIT``: send the staging set; [1] ``SNAP``: take a status snapshot. Read as 0.
0x008    ``STATUS``           RO      [0] ``BUSY``: a settings transfer is outstanding; [1] ``SNAP_BUSY``
0x00C    ``IRQ_STATUS``       W1C     [0] ``ORDER_ERR``, [1] ``REENCODE``, [2] ``STILL_OVER``, [3] ``BIG_ROW``
0x010    ``IRQ_ENABLE``       RW      [3:0], reset 0
0x100    ``SNAP_ROWS``        RO      [15:0] rows accepted
0x104    ``SNAP_REENCODES``   RO      [15:0] re-encode verdicts
0x108    ``SNAP_STILL_OVER``  RO      [15:0] re-encoded rows still over the mark
0x10C    ``SNAP_BIG_ROWS``    RO      [15:0] rows over the mark that could not be re-encoded
0x110    ``SNAP_ERR_COUNT``   RO      [15:0] beats with an order error
0x114    ``SNAP_FULLNESS``    RO      [23:0] buffer fullness F in bits
=======  ===================  ======  ===================================================

The counters are 16 bits, wrap, and are cleared by ``rst_n``. The snapshot registers
keep the values of the last snapshot, and are cleared by ``presetn``.

Revisions. ``ID[7:0]`` tells software which interrupt behaviour it has. The field is
built from one tie cell a bit, so that a metal change can set it.

========  ===================================  ============================  =====================
revision  build                                ``IRQ_STATUS``                ``rst_n`` at least
========  ===================================  ============================  =====================
0x01      releases 1.0, 1.1 and 1.2            core flags or'ed in, cleared  8 ``clk`` cycles
                                               by a write of 1 and ``SNAP``
0x02      release 1.2 with ECO 1 (metal only)  APB side alone                32 ``clk`` cycles
0x03      releases 1.3 and 1.4                 APB side alone                8 ``clk`` cycles
0x04      release 1.4 with ECO 2 (metal only)  APB side alone                8 ``clk`` cycles
0x05      release 1.5                          APB side alone                8 ``clk`` cycles
0x06      releases 1.6 and 1.7                 APB side alone                8 ``clk`` cycles
0x07      release 1.8                          APB side alone                8 ``clk`` cycles
========  ===================================  ============================  =====================

Release 1.4 fixes the engine stop of design review DR-31 and gates the SRAMs' clocks.
Neither changes a register or the interrupt. Its base layout reads 0x03 like release 1.3,
so a driver that avoids DR-31's case on 1.3 (``BEATS`` raised at a frame boundary while
the stream sink is held) must avoid it on a part that reads 0x03. ECO 2 changes only the
revision field, on metal, so a part that reads 0x04 is release 1.4 and behaves exactly as
its base. Release 1.5 keeps every register, port and interrupt behaviour of 1.4. Its RTL
drops the flops of the three ``SIG`` contexts that no bin can select, which changes no
payload, so a part that reads 0x05 behaves as one that reads 0x04.

Release 1.6 keeps every register and interrupt behaviour of 1.5 and every payload bit.
Its RTL adds register stages off the bin loop for the 1 GHz grade. Against a row's
levels, its first bin comes one cycle later and its payload words two cycles later,
and the quantizer still follows the row's last bin after 5 cycles. A part that reads
0x06 behaves as one that reads 0x05, and its speed grade is the part's marking, not a
register. Release 1.7 adds a second layout of the same RTL, which also reads 0x06.

Release 1.8 keeps every register, interrupt behaviour and payload bit of 1.7, in every
layout. A part that reads 0x07 differs from 0x06 in two cases at the ports:

* In a reset, ``lv_ready``, ``qp_valid``, ``rq_valid``, ``bs_tvalid`` and
  ``apb_pready`` fall one edge earlier, so no transfer completes at the edge where the
  synchronized reset applies. On 0x06 a transfer at that edge was lost.
* A set whose switch completes one cycle after another slice's switch restarts the row
  time and gives the completing slice's next quantizer the new ``MARK``, and a set
  captured in the judge cycle of a slice's last row applies from that slice's next
  frame end. On 0x06 the first took effect without the restart and the old ``MARK``,
  and the second switched the slice after the first row of its next frame.

Interrupt, revision 0x03. ``IRQ_STATUS`` is held on the APB side alone. The core
collects its events and sends them across as a set by a four-phase handshake, one set
at a time (specification, section "Interrupt events"). A set arrives in one ``pclk``
cycle and sets its bits in ``IRQ_STATUS``.

* A write of 1 clears its bits in the ``pclk`` cycle of the write's access phase.
  ``apb_irq`` falls at the next ``pclk`` edge, unless another enabled bit is set, and
  a read in the next access returns the cleared value. Writes of 0 change nothing.
* With the crossing idle, an event shows in ``IRQ_STATUS`` within 1 ``clk`` and 4
  ``pclk`` cycles. An event raised while a set is in flight goes in the next set, within
  12 ``pclk`` and 8 ``clk`` cycles. ``apb_irq`` follows 1 ``pclk`` cycle later. The
  specification derives both bounds, and the tighter ones that hold in simulation.
* No event raised after a write of 1 is lost, because the write never reaches the core
  and clears only what has already arrived. An event that was raised before the write
  but had not yet arrived sets its bit again after the write.
* ``SNAP`` does not touch ``IRQ_STATUS``. A snapshot in flight carries only the
  counters.

Interrupt, revision 0x02. As 0x03, except that ``rst_n`` also clears the core's side
of the handshake. ``rst_n`` must then last at least 32 ``clk`` cycles, with ``pclk``
running, so that the APB side has seen the core's request fall before the core sends
again. A set in flight when ``rst_n`` is asserted may arrive or not, and a set that had
arrived but whose acknowledge the core had not seen when ``presetn`` was asserted
arrives again after it.

Interrupt, revision 0x01. The core keeps one sticky flag for each ``IRQ_STATUS``
event, which reaches the APB side through a synchronizer. ``IRQ_STATUS`` shows the
flag or'ed with the APB side's own sticky copy. A snapshot moves the core's flags into
the APB copy and clears them in the core. A write of 1 clears only the APB copy, so an
event flag that the core still holds stays set, with ``apb_irq``, until a ``SNAP``
completes. A driver clears a bit by a write of 1 followed by ``SNAP``, then a second
write of 1 once ``SNAP_BUSY`` is low.

Requests that meet
------------------

* ``COMMIT`` while ``STATUS.BUSY``: refused with ``apb_pslverr``; nothing changes.
* ``COMMIT`` and a write to a settings register in one access: impossible (one
  address an access). The committed copy is the staging set as it stood before the
  ``COMMIT`` write.
* ``SNAP`` while ``SNAP_BUSY``: ignored.
* A write of 1 to ``IRQ_STATUS`` and an arriving event set in the same ``pclk``
  cycle: the set wins, and its bits stay set.
* A core event in the ``clk`` cycle in which the core sends a set: the event goes in
  the next set.
* ``rst_n`` alone: events that the core has not yet sent are dropped, as the core's
  counters are. A set that the core has sent arrives exactly once, whether ``rst_n``
  is asserted before, during or after the handshake, and ``IRQ_STATUS`` keeps what has
  arrived.
* ``presetn`` alone: ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``apb_irq`` clear from the
  first ``pclk`` edge at which the synchronized reset applies. A set that arrives before
  that edge may raise ``apb_irq`` until then, and a set still in flight is dropped.
  Events that the core holds when it sees the reset (2 ``clk`` edges after ``presetn``
  falls), or raises during it, are sent after it ends. ``clk`` must run while
  ``presetn`` is low; with ``clk`` stopped, a set that had arrived before the reset
  arrives again after it.
* ``SNAP`` and ``rst_n``: a snapshot that the core has captured arrives with the counts
  of its capture; a request that the core sees during its reset is captured after it,
  with the cleared counters.
* A core event and a snapshot capture in the same cycle: the counter's captured value
  includes the event.
* A drain tick and a row-end judgement in the same cycle: the drain comes first.
* Row ends of several slices in one cycle: judged one a cycle, lowest slice first.
* Two re-encode verdicts: the requantizer serves them in verdict order; the second
  engine waits.
* A re-encode verdict: the first pass's last word (``bs_tuser[0]``) and the row's
  ``rq_`` beats are in no fixed order. With ``bs_tready`` low the ``rq_`` beats can all
  leave first. The re-encoded payload always follows the discarded one on ``bs_``. Its
  last word follows the row's last ``rq_`` beat, because the engine codes the row's
  terminating bin only once that beat is accepted, but its earlier words can leave before
  the row's first ``rq_`` beat while ``rq_ready`` is low.
* Store port: a bus command (intake or requantizer) wins over the engine's read; the
  west side never issues in the reserved slot, so the engine reads at least once in
  four cycles.
* Settings transfer and ``rst_n`` or ``presetn`` in any phase: exactly one complete
  transfer follows once both domains are out of reset.
