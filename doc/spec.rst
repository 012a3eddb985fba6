Storksbill-EC specification
===========================

Storksbill-EC is the rate controller and slice entropy coder of one encoder core.
Reconstruction hands it quantized levels one block row at a time. It codes each
slice's rows into arithmetic-coded payloads, keeps a virtual channel-buffer model,
and returns the quantizer of each slice's next row. A row that pushes the buffer
model past its overflow mark is re-quantized at double step, re-coded and sent back
upstream, so reconstruction rebuilds the same reference as the decoder.

The block is one flat level, ``sbec``, on ASAP7 with M1 to M7, clocked at 1.25 ns or, in
the 1 GHz speed grade, at 1.0 ns. From release 1.7 the same RTL also has a 2:1 layout,
``sbec_wide``, at 1.25 ns (see "Derivative outline (release 1.7)").
Ports, registers and everything seen at them are in "Storksbill-EC interface". This document defines the
function, the bit-exact formats and the micro-architecture that the RTL, the
reference model and the testbench share.

Parameters
----------

=================  ======  ==========================================================
name               value   meaning
=================  ======  ==========================================================
``NUM_ENGINES``    3       slice engines, 2 to 4 in the RTL, one slice an engine
``STORE_WORDS``    256     128-bit words of each engine's row store
``MAX_BEATS``      16384   beats of a row
``MAX_ROWS``       256     rows of a frame over all slices (slices x rows per slice)
``NUM_CTX``        60      contexts of each engine
``FIFO_WORDS``     8       64-bit words of each engine's output FIFO
=================  ======  ==========================================================

Clocks and resets
-----------------

``clk`` clocks the whole core. ``pclk`` (10 ns, asynchronous) clocks the APB bank and
the APB side of the two crossings. From release 1.6 one layout is sold in two speed
grades, which differ in ``clk`` alone:

=====  ===========  =================  ==================  ==================================
grade  ``clk``      port budgets       crossings and       sign-off configuration
                    (west, east)       resets bounded by
=====  ===========  =================  ==================  ==================================
800    1.25 ns      440 ps, 625 ps     1.25 ns             ``sbec``, the specification's limits
1000   1.0 ns       440 ps, 625 ps     1.0 ns              ``sbec_1g``, the 1 GHz grade's limits
=====  ===========  =================  ==================  ==================================

The port budgets stay the same in time, because the neighbours are the same silicon at
the same corner and take no less time at the faster grade. The scan ports keep half a
core period in functional mode, and ``pclk`` and scan shift stay at 10 ns. The
constraints take the grade from ``SPEED_GRADE`` (800 or 1000, in MHz), and the layout is
built to the 1 GHz grade. Every cycle figure in this document holds at both grades. Every flop has a synchronous reset
or none. ``rst_n`` and ``presetn`` are active low and each passes a 2-flop reset
synchronizer of its own domain; the synchronized reset is ORed into every clock-gate
enable of a register, so gated flops see it. The SRAMs' clock gates are the exception
(see "Scan and clock gating"), because a macro holds nothing that a reset defines.

Minimum reset lengths:

* ``rst_n`` low for at least 8 ``clk`` cycles.
* ``presetn`` low for at least 4 ``pclk`` cycles.

Each minimum counts what the reset must clear. Every register with a reset takes it at
one applying edge once the synchronized reset is high, and a gated register takes it one
edge after its gate's latch has opened, so a reset needs 2 synchronizer edges, 1 latch
edge and 1 applying edge, 4 edges of its own clock. No pipeline needs more, because each
stage's valid bit is reset and the data behind it is not read until a valid bit is set.
The crossings need nothing further. The settings handshake restarts from whatever phase
either side's reset leaves it in (see "Settings and status crossings"), and ``rst_n``
does not clear the snapshot and event handshakes at all, which belong to the APB reset
(see "Settings and status crossings" and "Interrupt events"). The minimums double the 4
edges to allow for a first synchronizer stage that misses an edge and for a reset that
is released close to a clock edge.

``presetn`` also reaches the core through a reset synchronizer of its own
(``u_cfg.u_sync_apb_reset``), which takes 2 ``clk`` edges and clears the core's side of
the snapshot and event handshakes. Four ``pclk`` cycles are at least 32 ``clk`` cycles,
so this adds nothing to the ``presetn`` minimum, but ``clk`` must run while ``presetn``
is low. With ``clk`` stopped through ``presetn`` the core keeps an open request, and a
set that had already arrived before the reset arrives again after it.

Revision 0x02 (ECO 1 on release 1.2) cleared its event handshake with ``rst_n`` and so
needed ``rst_n`` for 32 ``clk`` cycles. Revisions 0x01, 0x03, 0x04, 0x05, 0x06 and 0x07
need 8.

The two resets are independent. What each does alone:

* ``rst_n`` clears the core: intake, stores' pointers, engines, controller (fullness,
  history valid flags, counters), requantizer, merge, the core's settings and the
  core side of the settings crossing. Data in flight is lost. A snapshot or an event
  set that the core has already sent still arrives. The core is in reset from the
  first ``clk`` edge at which the synchronized reset applies (the third edge with
  ``rst_n`` low) until 2 edges after ``rst_n`` rises. ``lv_ready``, ``rq_valid``,
  ``qp_valid`` and ``bs_tvalid`` are low from the second edge with ``rst_n`` low, when
  the synchronized reset goes high, so no transfer completes at the applying edge or
  during the reset. A transfer at either of the first two edges is taken by logic that
  the reset then clears, so it is lost like any data in flight. After reset the
  core asks for settings (see Settings crossing). ``lv_ready`` stays low until a
  complete set has arrived. The first quantizer of each active slice is then sent
  on ``qp_``.
* ``presetn`` clears the APB bank: staging and committed settings return to their
  defaults, status holding registers clear, the interrupt is deasserted. Once out of
  reset the APB side sends the default committed set to the core as a new commit,
  which takes effect slice by slice at frame boundaries. The core keeps coding.
  ``apb_pready`` is low from the second ``pclk`` edge with ``presetn`` low, so no APB
  transfer completes from the third edge, where the synchronized reset applies. It is
  high again after the third ``pclk`` edge after ``presetn`` rises, so an access that
  waited completes at the fourth.

Data path overview
------------------

#. ``u_intake`` takes one ``lv_`` beat a cycle, drops zero levels, packs the rest into
   16-bit records, eight to a 128-bit word, and writes the words of slice *s* into
   engine *s*'s row store. It also sends each engine a row descriptor.
#. Each engine ``g_eng[i].u_eng`` reads its store, binarizes the row in coding groups
   of 16 levels, codes the bins with its arithmetic coder and packs the bytes into
   64-bit words in an 8-word FIFO.
#. At the row's last bin the engine knows the payload length. The rate controller
   ``u_rc`` judges the row (accept or re-encode), updates the buffer model and sends
   the slice's next quantizer on ``qp_``.
#. On a re-encode verdict ``u_rq`` re-quantizes the row's records in the store in
   place, sends the dense row on ``rq_``, and the engine codes the row again from
   its context checkpoint.
#. ``u_merge`` serves the engines' FIFOs round-robin onto the ``bs_`` AXI4-Stream.

Level beats
-----------

``lv_data`` fields:

=========  ===============  =========================================================
bits       name             meaning
=========  ===============  =========================================================
[15:0]     level 0          signed, two's complement, first in intake order
[31:16]    level 1
[47:32]    level 2
[63:48]    level 3          last of the beat
[65:64]    slice            0 to SLICES-1
[66]       frame_start      first beat of the slice's first row in a frame
[67]       row_start        first beat of a row
[68]       row_end          last beat of a row (may equal the first)
[82:69]    beat             beat index within the row
[90:83]    row              row index within the slice's frame
[127:91]   reserved         ignored
=========  ===============  =========================================================

Level *j* of a row is lane ``j mod 4`` of beat ``j div 4``. A row of *B* beats has
4*B* levels. Beats of different slices may interleave freely; the beats of one row
come in order. ``frame_start`` is only meaningful with ``row_start``.

The intake keeps a beat count and a row count for each engine and checks every beat
against them. A beat is an order error when any of these holds:

* ``beat`` differs from the beat count, which is 0 for the first beat of a row,
* ``row`` differs from the row count, which is 0 for a first beat with ``frame_start``,
* ``row_end`` is set and ``beat`` is not ``BEATS``-1 of the engine's active set,
* ``slice`` is not below ``SLICES``,
* ``row_start`` is set on a beat of an open row, or clear on the first beat of a row,
* the row's 16,384th beat lacks ``row_end``. The row closes there anyway.

Each such beat sets ``IRQ_STATUS.ORDER_ERR`` and adds one to ``ERR_COUNT``, however
many of the rules it breaks. The beat is still coded as given, and a beat of a slice at or
above ``SLICES`` goes to engine ``slice mod NUM_ENGINES``. The row count is set to 0 by
``frame_start`` on a row's first beat and advances as each row closes.

Flow control at the intake. ``lv_ready`` is low:

* while the core is in reset or has no settings,
* after a ``row_start`` beat of slice *s* arrives while slice *s*'s previous row has no
  accept verdict yet. The beat is taken into the intake's two-beat input buffer and
  held there, at most one more beat of any slice is taken, and ``lv_ready`` then stays
  low for every slice until the verdict. Reconstruction needs that row's ``qp_`` result
  before it can send the next row, so a well-behaved source is never held here,
* while the intake has a word or descriptor that it cannot issue (store full, bus
  slot reserved, flush after ``row_end``).

Records
-------

Nonzero levels are kept as 16-bit records in intake order. Each level of the row,
zero or not, is accounted for by a run of zeros that precedes a record, by a
record, or by the zeros after the last record up to the row's beat count.

===========  ====================================================================
form         layout
===========  ====================================================================
pad          ``16'h0000``: no meaning, fills the last word of a row
short        [15] = 0, [14:11] run *r* (0 to 15), [10:0] level *v*, signed, nonzero,
             -1024 to 1023. Means *r* zeros, then *v*.
long         two records. First: [15] = 1, [14:0] run *r* (0 to 32767). Second: the
             level *v*, 16 bits two's complement, zero allowed. Means *r* zeros, then *v*.
===========  ====================================================================

The intake writes a short record where it fits (*r* <= 15 and *v* in range and
*v* != 0), else a long pair. When a zero level makes the pending run reach 32768,
the intake writes the long pair (32767, 0) for it and the run restarts at 0. A long
pair may straddle two words. Zeros after the last record of a row are not recorded.

Records fill a word from [15:0] upward (record *k* of a word in bits
[16*k*+15:16*k*]). Every row starts with a new word. At ``row_end`` the last,
partial word is written with pad records in its free slots. A row of only zeros
writes no word, unless a run reaches 32,768 zeros and so writes the pair (32767, 0).

Row store
---------

Each engine's ``u_store`` holds 256 words of 128 bits in two ``fakeram_256x64``
(low half ``u_ram_lo``, high half ``u_ram_hi``, same address), used as a circular
buffer. Pointers are 9 bits (one wrap bit) per engine:

* ``wr_ptr``: next word that the intake writes,
* ``row_ptr``: first word of the row being coded,
* ``rd_ptr``: next word that the engine reads,
* ``free_ptr``: first word not yet released. It equals ``row_ptr`` except while a
  too-large row is written (below).

The intake may write word ``wr_ptr`` while ``wr_ptr - free_ptr < 256``. A row's
words are released at its accept verdict (``free_ptr`` and ``row_ptr`` move to the
row's end). When the intake needs a word while the store is full and the full row
is the one being coded, the row is marked not re-encodable and ``free_ptr`` follows
``rd_ptr`` from then on, so the intake waits on the engine's reads. Such a row codes
correctly. It counts in ``BIG_ROWS`` only where a re-encodable row would be re-encoded,
a first pass with F0 <= MARK < F0 + *b* (see "Rate controller"). A row of up to 2,048
records (256 words) is always re-encodable.

Port and arbitration. The store has one port. Each cycle it serves one of: a command
from the store bus (intake write, requantizer write, requantizer read), or the
engine's read. A bus command always wins. The west side issues no command to any
engine in the cycle where the 2-bit slot counter (free-running, reset to 0) is 3, so
each engine gets at least one access in every four cycles and a bus command never
meets a busy port. The column register of the bus holds the word for its one cycle
of flight (the skid that keeps every word).

Read latency is 2 cycles: the address is registered at the macro inputs, the
macro's output is registered next to the macro.

Store bus
---------

The west side (intake and requantizer) drives one store command bus east along
the SRAM row, with one register stage at each engine column: a command issued in
cycle *t* for engine *e* reaches *e*'s store port in cycle *t* + 1 + *e*. The
requantizer's commands take precedence over the intake's. Fields:

==============  ======  ==========================================================
field           width   meaning
==============  ======  ==========================================================
``valid``       1
``engine``      2       destination
``op``          2       0 write word, 1 read word (requantizer), 2 row descriptor
``src``         1       0 intake, 1 requantizer
``addr``        8       word address (write and read)
``data``        128     word, or descriptor in [17:0]
==============  ======  ==========================================================

Row descriptor (``op`` = 2), sent for an engine when a row opens and whenever a
field changes, in a cycle where the bus carries no word, and always after the words
that it covers. The first descriptor of a row always goes out, because a short row of
zeros can end with exactly the descriptor of the row before, and the store would then
never see it open (design review DR-35):

==========  ======================================================================
bits        meaning
==========  ======================================================================
[14:0]      committed beats of the open row: all records of beats below this count
            are in written words
[15]        row_end: every beat of the row is committed and its last word written
[16]        frame_first: this row is the slice's first row in a frame
[17]        row_open: a row has started (set with the first descriptor of a row)
==========  ======================================================================

Read data for the requantizer returns west on a store read bus (``valid``,
``engine``, 128-bit ``data``) with one register stage per column, in order.

Row sequence of an engine
-------------------------

The engine owns the row boundary. Its row sequence has four states. It leaves idle
for start when the store describes an open row and the bit output and packer are
empty. Start loads the record fetch, group former, binarizer and coder for the row
(and the context checkpoint or its restore). Code runs until the terminating bin.
Wait holds the row's last word in the packer until the verdict and until the word is
pushed into the output FIFO. An accept then returns to idle, and a first re-encode
verdict returns to start for the second pass.

The store's descriptor belongs to the row at ``row_ptr``. After the accept verdict it
moves to the slice's next row, whose descriptors can arrive while the engine still
waits to push the last word of the row before (the sink is held). The record fetch
and the group former therefore act only in the code state. Nothing of the next row
enters the coding pipeline before its start, so the bit output is empty when the
last word has been pushed, and the start condition is always reached. Release 1.3 let
the group former fill zero groups from the next row's descriptors in the wait state,
and a row that opened with zeros past the old row's end filled the bit output and
stopped the slice (design review DR-31).

The row boundary cannot deadlock. The intake opens a slice's next row only after the
accept verdict of the row before, and the verdict follows the row end without
waiting on the sink. The wait state needs only space in the output FIFO, which the
stream sink frees. A re-encode keeps the descriptor of the same row, because the
intake sends the next row's descriptors only after the accept, and the second pass
holds its terminating bin until the requantizer has returned the row on ``rq_``.
Every wait therefore ends once the ``bs_`` sink and the ``rq_`` sink accept, which is
the same condition as before the change.

Coding groups and bins
----------------------

A row of *B* beats is coded in groups of 16 levels: group *g* holds levels 16*g* to
16*g*+*n*-1 with *n* = min(16, 4*B* - 16*g*). For each group, in order:

#. ``cgf`` (context-coded): 1 if a level of the group is nonzero. Context
   ``CGF + p``, where *p* is the previous group's ``cgf`` in this row (0 for the
   first group).
#. If ``cgf`` = 1, for each position *i* = 0 .. *n*-1 with level *l*:

   a. ``sig`` = (*l* != 0), context-coded with context ``SIG + 3*i + c``, where *c*
      is the number of nonzero levels at positions *i*-1 and *i*-2 of this group
      (positions below 0 count as zero). ``sig`` is not coded at *i* = *n*-1 if
      no earlier level of the group is nonzero (it is then 1).
   b. If *l* != 0: ``gt1`` = (abs(*l*) > 1), context ``GT1 + 4*h + min(o, 3)``, where
      *h* = 1 if an earlier level of the group has abs(*l*) > 1 and *o* is the
      number of earlier levels of the group with abs(*l*) = 1.
   c. If ``gt1``: ``gt2`` = (abs(*l*) > 2), context ``GT2 + t``, where *t* = 1 if an
      earlier level of the group has abs(*l*) > 2.
   d. If ``gt2``: the remainder abs(*l*) - 3 as a 0th-order Exp-Golomb code in bypass
      bins: while the value *x* >= 2^*k* (starting at *k* = 0), a bin 1, *x* -= 2^*k*,
      *k* += 1; then a bin 0; then the *k* low bits of *x*, most significant first.
   e. If *l* != 0: the sign in a bypass bin, 1 for negative.

After the last group the row ends with the terminating bin 1, the coder's flush, a
stop bit 1 and zero bits to the next byte boundary.

Contexts
--------

=========  ========  ========
class      indices   count
=========  ========  ========
``CGF``    0-1       2
``SIG``    2-49      48
``GT1``    50-57     8
``GT2``    58-59     2
=========  ========  ========

A context is a 6-bit state *s* (0 to 62) and an MPS bit. At the slice's first row in
a frame (``frame_first``), every context is initialized from the slice quantizer
*Q* = ``SLICE_QP[s]`` of the slice's active settings::

    pre = clip(1, 126, ((m * clip(0, 51, Q)) >> 4) + n)     (>> is arithmetic)
    if pre <= 63: state = 63 - pre, mps = 0
    else:         state = pre - 64, mps = 1

==============  ====  ====
class           m     n
==============  ====  ====
``CGF``         -10   90
``SIG``, c = 0  -8    64
``SIG``, c = 1  -6    72
``SIG``, c = 2  -4    80
``GT1``         -4    62
``GT2``         -2    56
==============  ====  ====

``rst_n`` sets every context to state 0 and MPS 0, so a row coded after reset without
``frame_first`` starts from those states. Contexts carry over from row to row within a slice. At the start of every row the
engine copies the context file into its checkpoint; a re-encode restores it.

Three ``SIG`` indices can never be selected: 3 and 4 (position 0 with *c* = 1 or 2) and 7
(position 1 with *c* = 2), because the neighbour count takes only positions of its own
group. From release 1.5 the context file holds neither state nor checkpoint for them.
The indices keep their numbers, and a read of one gives state 0 and MPS 0. Two RTL
assertions in each engine (``a_context_read`` and ``a_context_written``) fail if an item
names one of them or the coder writes one back.

Arithmetic coder
----------------

The coder is a binary arithmetic coder with a 9-bit range, defined here by its
exact arithmetic. Byte output uses a buffered byte and a count of pending 0xFF
bytes to resolve carries. At the start of every row::

    low = 0; range = 510; bits_left = 23; buffered = 0xFF; pending = 0

Context-coded bin *b* with context (*s*, *mps*)::

    lps = RANGE_LPS[s][(range >> 6) & 3]
    range = range - lps
    if b != mps:
        low = low + range; range = lps
        if s == 0: mps = 1 - mps
        s = NEXT_LPS[s]
    else:
        s = NEXT_MPS[s]
    renormalize

Bypass bins *b1 .. bk* (k = 1 to 4, *v* their value with *b1* most significant)::

    low = (low << k) + range * v; bits_left -= k

Terminating bin 1::

    range = range - 2; low = low + range; range = 2; renormalize

Renormalize: while ``range < 256``: ``range <<= 1``, ``low <<= 1``,
``bits_left -= 1``. The table guarantees that an MPS needs at most one shift.

After every bin or group of bypass bins, while ``bits_left < 12``, one byte leaves
the coder::

    lead = low >> (24 - bits_left); bits_left += 8
    low = low & ((1 << (32 - bits_left)) - 1)
    if lead == 0xFF: pending += 1
    elif pending > 0:
        carry = lead >> 8
        emit(buffered + carry)          (low 8 bits)
        emit((0xFF + carry) & 0xFF) pending - 1 times
        buffered = lead & 0xFF; pending = 1
    else:
        buffered = lead; pending = 1

Flush, after the terminating bin::

    if (low >> (32 - bits_left)) != 0:
        emit(buffered + 1); emit(0x00) pending - 1 times
        low = low - (1 << (32 - bits_left))
    else:
        if pending > 0: emit(buffered)
        emit(0xFF) pending - 1 times
    put the 24 - bits_left low bits of (low >> 8), most significant first
    put a 1, then 0s to the byte boundary

The row's payload is every emitted byte in order. Its length in bytes is known at the
terminating bin::

    bytes = emitted + pending + ceil((25 - bits_left) / 8)

and the row's bit count for the buffer model is 8 x ``bytes``.

Tables, with p(s) = 0.5 * a^s and a = (0.01875 / 0.5)^(1/63), and
round(x) = floor(x + 0.5):

* ``RANGE_LPS[s][q]`` = max(6, round(p(s) * (256 + 64*q))), for s = 0 .. 62.
* ``NEXT_MPS[s]`` = min(s + 1, 62).
* ``NEXT_LPS[s]`` = clip(0, 62, round(log(p'/0.5) / log(a))) with
  p' = a*p(s) + (1 - a).

rtl/sbec_tables_pkg.sv holds these tables and is written by model/gen_tables.py.

Cycle rule and the bin-rate figure
----------------------------------

An engine codes in one cycle one context-coded (or terminating) bin followed by up
to four bypass bins that follow it in bin order, or up to four bypass bins alone.
The bins of a row, split greedily this way, give the row's fewest cycles *N_r*. The
throughput run prints ``FIGURE bin_rate_pm`` = floor(1000 * sum(*N_r*) / sum(*C_r*)),
where *C_r* is the number of ``clk`` cycles from the row's first ``lv_`` beat
(handshake) to the ``qp_`` handshake for the slice's next row. The limits require
at least 900.

Coder pipeline
--------------

The RTL keeps the cycle rule with one context-coded bin a cycle in each engine. From
release 1.6, which also runs at 1.0 ns, the coder works as follows.

* An item leaves the binarizer into a next-item register, and its context state is read
  from the context file as it enters. Its four LPS ranges, its LPS flag and the state
  after its bin are formed in the following cycle, before it becomes the current item.
  The state written by the bin being coded is forwarded at both steps when the contexts
  match, so an item sees the state that the bin one or two items ahead of it left.
* The current item's cycle holds the whole bin: the quarter select, the range
  subdivision and renormalization, and the state write. The quarter is held one-hot
  beside the range.
* The low register follows in three stages: the addend (the shifted value and the
  bypass bins' product), the 9-bit window that closes the loop with its carry, and the
  chunk of the bits above the window, a stage later.
* The next-item and current-item registers are empty at every pass start (proved), so
  the checkpoint restore and the slice initialization need no forwarding.

Against release 1.5 an item codes one cycle later after the binarizer, and a row's
bytes reach the packer one cycle later after its last bin. The row end (``end_valid``
in the cycle after the terminating bin, with the row's bytes) and the quantizer
latency are unchanged.

Packer and output words
-----------------------

Payload bytes fill 64-bit words from [7:0] upward. Each FIFO entry is a word with
``tkeep``, ``tlast`` and ``tuser``: ``tlast`` on the row's last word, ``tkeep`` all
ones except on the last word, where it marks the valid low bytes (contiguous from
byte 0). ``tuser[1]`` = 1 on every word of a slice's first row in a frame.
``tuser[0]`` = 1 on the last word of a payload that the controller has sent back for
re-encoding; the re-encoded payload of the same row follows on the same ``bs_tid``.
The packer holds a row's last word until the verdict. The FIFO holds 8 words; the
engine stalls when it is full.

Rate controller
---------------

The controller keeps the buffer fullness F in bits (24 bits, saturating at
2^24-1), reset to 0.

Row-end events. Each engine reports its row end with the payload's bit count, the
row's ``frame_first`` flag, whether the row is re-encodable, and whether this is a
re-encoded pass. Events wait in a register per slice. Each cycle the controller
judges one event: the lowest-numbered slice that has one. The same cycle applies the
drain when the row timer ticks, before the event. For the event of bit count *b*::

    F0 = max(0, F - DRAIN) if the timer ticks this cycle, else F
    reencode = first pass and re-encodable and F0 <= MARK and F0 + b > MARK
    if reencode: F = F0                      (the discarded payload is not counted)
    else:        F = min(2^24 - 1, F0 + b)

A first-pass row with F0 <= MARK and F0 + b > MARK that is not re-encodable counts in
``BIG_ROWS`` and is accepted. A re-encoded pass with F0 + b > MARK counts in
``STILL_OVER``.

The row timer counts ``clk`` cycles and ticks every ``ROW_TIME`` cycles, the first
tick ``ROW_TIME`` cycles after the cycle in which the first settings after ``rst_n``
arrive, and afresh whenever a set takes effect, even with the same ``ROW_TIME``.
``ROW_TIME`` = 0 stops the drain.

A later set takes effect in the judge cycle *J* of the accept that completes its switch
(see "Frame boundaries" below). Counted from *J*:

* the new row time starts at *J*, so its first tick comes in *J* + ``ROW_TIME``, and no
  tick of the old row time follows *J*,
* every tick and judgement from *J* + 1 uses the new ``DRAIN`` and ``MARK``,
* the next quantizer of the slice judged in *J* takes its step phi from the new ``MARK``.

Latency. With the terminating bin coded in cycle *t*, the engine's ``end_valid`` is
high in *t* + 1, the controller's input register holds the event in *t* + 2 (the judge
cycle, in which F is updated), the judge register in *t* + 3, the selected and clamped
quantizer in *t* + 4, and the port register raises ``qp_valid`` in *t* + 5 when the
4-entry queue is empty and ``qp_ready`` is high (the queue falls through). The *k*-th of
coincident row ends is judged *k* - 1 cycles later and its ``qp_valid`` rises in
*t* + 4 + *k*, at most *t* + 8. An RTL assertion holds this for every slice. The first
quantizers after ``rst_n`` enter the same pipeline as if judged in the cycle in which the
settings take effect (``qp_valid`` 3 cycles later).

History. ``u_rc.u_ram`` (``fakeram_256x64``) keeps, for each row of the frame, one
64-bit word: bits [31:0] for frame slot 0 and [63:32] for slot 1, each
``{10'b0, qp[5:0], bytes[15:0]}`` (payload bytes, saturating at 65535). Slice *s*'s
row *r* is at address (*s* x ``ROWS`` + *r*) mod 256. Software keeps ``SLICES`` x ``ROWS``
at or below 256. Above it slices share history words, so a slice's quantizers can follow
another slice's rows, while every payload stays correct. A slice's frames alternate
between slot 0 and slot 1, starting with slot 0 after ``rst_n``. Valid flags
``V[s][k]`` for each slice and slot are flops: set when the slice's last row of a
frame in slot *k* is accepted, cleared by ``rst_n``, by the capture of settings whose
geometry (``SLICES``, ``ROWS``, ``BEATS``) differs from the active one, again
when each slice switches to such settings, and both of a slice at the accept of a row
with ``frame_first`` that ends a frame early (see "Frame boundaries" below). The
slice's next quantizers then take ``SLICE_QP`` as their base until it completes a frame.

Next quantizer. While a row of slice *s* codes, the controller reads the history word
of the slice's next row *r'* (the next row index, or 0 in the next frame) and reduces
it::

    L(x) = 6 * msb(x) + FRAC[f], FRAC = {0, 2, 4, 5}, x >= 1
           f = the two bits of x just below its msb, missing bits read as 0
           (L(1) = 0, L(2) = 6, L(3) = 10, L(4) = 12)
    cx_k = qp_k + L(max(1, bytes_k)) for each valid slot k
    cx   = the single valid cx_k, or (cx_0 + cx_1 + 1) >> 1 when both are valid
    base = cx - L(ROW_TARGET)        if any slot is valid
    base = SLICE_QP[s]               otherwise

At the accept of the row, with F the new fullness::

    phi = 0 if F <= MARK/2, 1 if F <= MARK/2 + MARK/4, 3 if F <= MARK, else 6
    qp  = clip(QP_MIN, QP_MAX, base + phi)                (MARK/2 = MARK >> 1)

Where ``QP_MIN`` is above ``QP_MAX``, clip(``QP_MIN``, ``QP_MAX``, *x*) gives ``QP_MAX``
for every *x*, here and for the first quantizers below, so ``qp_value`` stays within 0 to 51.

The accepted row's entry (its qp and bytes) is written to its own slot at the accept,
and the next quantizer is computed after that write, after the valid flag of a
completed frame is set and after a settings switch. With ``ROWS`` = 1 the next row's
word is the one being written, and the controller forwards the new entry.
A re-encoded row's entry holds qp + 6 and the re-encoded bytes. ``qp`` results leave
in judge order through a 4-entry queue; the judge waits while the queue is full.

First quantizers. When the first settings after ``rst_n`` arrive, the controller sends
one ``qp_`` result for each slice 0 .. ``SLICES``-1 in slice order, each
clip(``QP_MIN``, ``QP_MAX``, ``SLICE_QP[s]``). A slice that becomes active by a
change of ``SLICES`` gets its first quantizer the same way when the change takes
effect.

Frame boundaries. The controller counts each slice's rows. An accepted row with
index ``ROWS``-1 ends the slice's frame: the slot flips and, if a new set is pending,
the slice switches to it before its next quantizer is computed. A row with
``frame_first`` sets the row count to 0. Where it comes while the count is not 0, the
frame has ended early, and the controller learns it only at that row. The slot then
flips and the slice switches at the accept of the ``frame_first`` row, which is written
to the new slot but coded on the old set.

Re-encode
---------

A re-encode verdict sends no ``qp_`` result. The requantizer serves one row at a
time, in the order of the verdicts. For the row of slice *s* it:

#. reads the row's words from the store, from its first word for the row's word
   count,
#. replaces each level *v* of a record by sign(*v*) * ((abs(*v*) + 1) >> 1); a short
   record stays short, a long pair stays a long pair, runs and pads are unchanged
   (no nonzero level becomes zero),
#. writes each word back to its own address,
#. sends the row dense on ``rq_``: one beat of four levels (``rq_data``, lane 0 in
   [15:0]) for each of the row's beats, in intake order, zeros regenerated,
   ``rq_slice`` = *s*, ``rq_last`` on the last beat.

Meanwhile the engine restores its context checkpoint, restarts its coder and codes
the row again. It reads a word only after the requantizer has written it back, and
codes the terminating bin only after the row's ``rq_last`` beat has been accepted.
``qp_`` then follows within 8 cycles of that bin. The packer marks the first pass's
last word with ``tuser[0]``. A re-encoded row is never re-encoded again.

Merge
-----

``u_merge`` serves the engines' FIFOs round-robin, one word a cycle, starting after
the engine last served. It chooses each word as the word enters its two-word output
register (the ``bs_`` register and one word behind it), from the FIFOs that hold a word
in that cycle. A word is therefore chosen while at most one word waits ahead of it for a
handshake, and a FIFO that fills later waits for the next choice. ``bs_tid`` is the
engine (slice). Words of different slices may interleave; the words of one slice come
in order. ``bs_tvalid`` never falls without a handshake and ``bs_tdata`` is stable
while ``bs_tvalid`` is high and ``bs_tready`` low.

Settings and status crossings
-----------------------------

The APB bank keeps a staging set that software writes, and a committed copy. Writing
``CTRL.COMMIT`` copies the staging set into the committed copy and starts a transfer
to the core, unless a transfer is outstanding, in which case the write ends with
``apb_pslverr`` and changes nothing. The committed copy stays frozen until the core
acknowledges it.

The transfer is a four-phase handshake: the APB side raises ``req`` with the committed
copy stable; the core, through a 2-flop synchronizer, captures the copy and raises
``ack``; the APB side drops ``req``; the core drops ``ack``. The core also drives a
level ``need`` that is high from its reset until a set has arrived; the APB side
starts a transfer of the committed copy whenever it sees ``need`` high and no
transfer is outstanding. After ``presetn`` the APB side starts a transfer of its
(default) committed copy. Each side waits for the other's level, so a reset of
either side in any phase ends in one complete transfer once both are out of reset.

The core takes a request (settings or snapshot) only while ``presetn``, through a
synchronizer of its own in the ``clk`` domain, is high. The APB side's handshake flops
hold no meaning until its own reset has applied, which after a common power-on reset
comes up to three ``pclk`` edges after the core has left reset.

The core captures a set only when no earlier set is still pending. The first set
after ``rst_n`` takes effect at once for every slice. Any later set is pending: each
slice switches to it at its own frame boundary, and slices not active under the old
set switch at once. ``SLICES``, ``ROW_TIME``, ``DRAIN`` and ``MARK`` take effect
when the last slice switches. Only then can the core capture another set. The
controller decides a slice's switch at the judgement of the row that ends its frame,
if the set is pending in that cycle, and ``u_cfg`` records that decision from the
judge register. A set captured in the judge cycle or later waits for the slice's next
frame end.

Status counters live in the core. The APB side reads them as a snapshot. A write of
1 to ``CTRL.SNAP`` requests one by a four-phase handshake, and the counter registers
then show the values at the capture. No read requests a snapshot. ``STATUS.SNAP_BUSY`` is high until the snapshot has
arrived.

The snapshot handshake belongs to the APB reset, as the event handshake does. The core's
``snap_ack`` and its synchronizer of ``snap_req`` are cleared by ``presetn`` through
``u_cfg.u_sync_apb_reset``, not by ``rst_n``, and ``snap_data`` has no reset. A core
reset therefore never changes the word while the APB side may still take it on an
acknowledge that its synchronizer shows late. A snapshot that the core captured before
``rst_n`` arrives with the counts of its capture. A request that the core sees during its
reset waits, and is captured after it with the cleared counters. ``snap_data`` is unknown
from power-on until the first capture, and the APB side reads it only behind the
acknowledge.

Interrupt events
----------------

The core raises four events (order error, re-encode verdict, re-encode that still
overflows, row too large to re-encode), at most one of each kind a cycle.
``IRQ_STATUS`` is held on the APB side alone, and the core sends its events to it as
sets by a four-phase handshake:

* The core ORs each cycle's events into ``core_flags``. When ``core_flags`` is not
  zero, the core is out of reset, the APB side's reset is over (``presetn`` through the
  core's own reset synchronizer), ``irq_req`` is low and the synchronized ``irq_ack``
  is low, the core sends: it copies ``core_flags`` into ``irq_data``, raises
  ``irq_req`` and clears ``core_flags`` to that cycle's events.
* The APB side sees ``irq_req`` through a 2-flop synchronizer. In the cycle in which it
  is high and ``irq_ack`` low, ``irq_data`` is ORed into ``IRQ_STATUS``, and
  ``irq_ack`` rises at the same edge.
* The core drops ``irq_req`` when it sees ``irq_ack``, and the APB side drops
  ``irq_ack`` when it sees ``irq_req`` low. The core sends the next set once it sees
  ``irq_ack`` low.
* ``irq_data`` changes only when the core sends, which is never while the handshake
  is open, so the APB side samples a stable word.
* In ``IRQ_STATUS`` an arriving set wins over a write of 1 in the same cycle.

Event latency follows from the synchronizers. With the crossing idle the core sends 1
``clk`` cycle after the event, and the set arrives at the third ``pclk`` edge after
``irq_req`` rises, so ``IRQ_STATUS`` shows it within 1 ``clk`` and 3 ``pclk`` cycles.
An event raised in the cycle of a send waits for the whole handshake: 3 ``pclk``
cycles for the set to arrive, 3 ``clk`` cycles for ``irq_req`` to fall, 3 ``pclk``
cycles for ``irq_ack`` to fall and 3 ``clk`` cycles for the next send, then 3 ``pclk``
cycles for its own set, so within 9 ``pclk`` and 6 ``clk`` cycles in all. These are
the bounds in simulation. In silicon a first synchronizer stage can miss an edge, so
each crossing can take one edge more, and the bounds are 1 ``clk`` and 4 ``pclk``
cycles, and 12 ``pclk`` and 8 ``clk`` cycles.

Resets. The handshake belongs to the APB reset. ``irq_req`` and the core's
synchronizer of ``irq_ack`` are cleared by ``presetn`` as the core sees it, not by
``rst_n``, so the core never forgets a set that it has sent.

* ``rst_n`` alone clears ``core_flags``, so events that the core has not yet sent are
  dropped, as the counters are. A set already sent arrives exactly once: the core
  keeps ``irq_req`` and ``irq_data`` through its reset, drops ``irq_req`` when it sees
  the acknowledge, during the reset or after it, and sends again only once it has seen
  the acknowledge fall. A core reset of any length therefore loses no set that was
  sent and sends none twice, and the event crossing sets no minimum on ``rst_n``.
* ``presetn`` alone clears ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq_ack`` and the APB
  side's synchronizer from the first ``pclk`` edge at which the APB side's synchronized
  reset applies (the third edge with ``presetn`` low). Before that edge a set in flight
  can still arrive and raise ``apb_irq``, for at most 2 ``pclk`` cycles. Two ``clk``
  edges after ``presetn`` falls the core clears ``irq_req`` and its synchronizer of
  ``irq_ack``, well before the APB side's own reset applies, so a set still in flight
  then is dropped with the rest of ``IRQ_STATUS``. The core keeps ``core_flags`` and
  does not send while it sees the APB side in reset. Events that it holds when it sees
  the reset, or raises during it, arrive after it. An event held when ``presetn``
  falls can still be sent in the 2 ``clk`` edges before the core sees the reset, and is
  then dropped with that set.
  The core may send up to 2 ``pclk`` edges before the APB side's reset ends, while the
  APB side's synchronizer is still held clear, and the APB side then takes the set
  after its reset.
* Both resets together, as at power-on, clear the whole crossing. ``irq_data`` has no
  reset and is read only on a request, so it needs none.

Earlier revisions. Revision 0x01 (releases 1.0 to 1.2) kept a sticky flag for each event
in the core, synchronized to the APB side as a level, and a write of 1 did not clear a
flag that the core still held until a snapshot moved it. Revision 0x02 (ECO 1) brought
the handshake above, but cleared ``irq_req`` and the core's synchronizer of ``irq_ack``
with ``rst_n``. After a short core reset the core could then send while the APB side was
still taking or acknowledging the set that the reset had cut, and the new set was lost,
so 0x02 needs ``rst_n`` for 32 ``clk`` cycles (design review DR-20).

Scan and clock gating
---------------------

Every flop is on one of 16 scan chains after the floorplan (``scan_in[i]`` to
``scan_out[i]``), with no chain crossing between ``clk`` and ``pclk``. The RTL
declares the scan ports with the outputs tied low. Clock gates are the kit's ICG
behind ``sbec_icg`` with the test enable tied to ``scan_en``: one for each engine's
datapath (enabled while the engine has work or is in reset), one for each
engine's context checkpoint (enabled at row start and in reset), one for the
controller's history registers, and one for each SRAM (below). Synthesis infers
further gates for register enables.

SRAM clock gates. ``sbec_sram`` gates its macro's clock with the macro's own chip
enable, so the macro's clock pin toggles only in a cycle in which it reads or writes.
The enable is the same signal that drives the macro's ``ce_in``: in a store the OR of
a bus write, a bus read and the engine's granted read, decoded from the column
registers and the engine's request flop, and in the controller a flop. The gate
latches it while ``clk`` is low, so its setup is timed against the rising edge at the
gate like any other enable path at SS. The read register next to the macro is
unchanged. It loads in the cycle after a read, and synthesis gives its enable
(``read_pending``) a clock gate of its own, as in release 1.3. The macro's output changes only at
an edge of its own clock, and that clock has no edge between the read and the load
unless a second access follows at once, in which case the new output appears one
clock-to-output delay after the edge at which the register loads. Either way the
register takes the word that was read, exactly as with a free-running macro clock.

* Scan shift (``scan_en`` = 1): the gate is open and the macro is clocked on every
  shift edge with whatever enable, write and address the shifting flops present.
  The macro is on no chain and its contents are not defined after a shift.
* Capture (``scan_en`` = 0): the gate follows the functional enable, so a capture
  edge clocks the macro only if the captured state enables it. The read register
  captures the macro's output, which is the word of the last access (or unknown
  after shift), so capture patterns must mask the read registers
  (``*.u_ram_*.read_data``, ``u_rc.u_ram.read_data``).
* ``rst_n``: the gate enable is not ORed with the reset, because the macro has no
  state that a reset defines. The column registers and request flops that make the
  enable are reset, so the macro sees no edge from the second applying edge of the
  reset on. The macro's contents survive a reset. The engines read a store word only
  after the intake has written it, and the controller's history words read before
  the first write after a reset are discarded by the history valid flags.
* ``presetn`` does not reach the SRAM gates.

Engine boundary
---------------

``sbec_engine`` (one per slice, parameter ``ENGINE``) holds the column's stage
registers of both store buses, its ``u_store`` and the whole coding pipeline. The
top chains the columns west to east. Its ports, besides ``clk``, the synchronized
core reset ``rst`` (active high) and ``scan_en``:

=====================  ====  ======  ==============================================================
port                   dir   width   meaning
=====================  ====  ======  ==============================================================
``cmd_in_*``           in            store command bus from the west neighbour (fields as above)
``cmd_out_*``          out           the same, registered, to the east neighbour
``rd_in_valid``        in    1       store read bus from the east neighbour
``rd_in_data``         in    128
``rd_out_valid``       out   1       registered, to the west neighbour, with this store's own read data
``rd_out_data``        out   128
``free_ptr``           out   9       registered ``free_ptr`` of the store, for the intake's space check
``end_valid``          out   1       row end, one cycle, registered in the cycle after the terminating bin
``end_bytes``          out   20      payload bytes of the row
``end_first``          out   1       the row is the slice's first in a frame
``end_second``         out   1       the row was coded a second time (re-encode)
``end_fits``           out   1       the row is re-encodable
``end_addr``           out   8       first word of the row
``end_words``          out   9       words of the row, 0 to 256
``end_beats``          out   15      beats of the row
``verdict_valid``      in    1       the controller's verdict on the last row end
``verdict_reencode``   in    1       1: re-encode, 0: accept
``rq_done``            in    1       the requantizer's ``rq_last`` beat of this engine's row was accepted
``slice_qp``           in    6       active ``SLICE_QP`` of this slice, for context initialization
``fifo_valid``         out   1       output FIFO head
``fifo_data``          out   64
``fifo_keep``          out   8
``fifo_last``          out   1
``fifo_user``          out   2
``fifo_pop``           in    1
``last_bin``           out   1       the terminating bin is coded this cycle
=====================  ====  ======  ==============================================================

The descriptor gains bit [18] ``big``: the store is full with the open row, which is
then not re-encodable, and ``free_ptr`` follows ``rd_ptr``. The requantizer reads one
engine's store at a time; a read of engine *e*'s store returns west 2*e* + 4 cycles
after issue.

Floorplan
---------

Outline. The core holds the RTL-freeze netlist's standard cells (8,394.6 um2 at
synthesis) and the seven SRAMs (7 x 702.2 = 4,915.7 um2) at 56% utilization, which
asks for 23,768 um2. At a 1.5:1 aspect ratio, rounded to whole sites (0.054 um) and
rows (0.270 um), the core is 3,497 sites by 466 rows, 188.838 x 125.820 um, at 56.02%.
It was fixed at RTL freeze and later netlists keep it. The die is the outline that the
chip sees, so it is the 1.5:1 rectangle: its height is the core's plus 2.16 um (8 rows)
north and south, 130.140 um, and its width is 1.5 times that, 195.210 um, or
25,404.6 um2. The west margin is 1.728 um (32 sites) and the east margin takes the rest,
4.644 um, so the core's origin stays at (1.728, 2.160) um, where the integration notes
fix the bump grid.

SRAM row. The SRAMs stand in one row on the core's south edge, each 16.72 x 42.0 um
with its pins on one long edge. Each engine's pair stands face to face, so its two
halves share one channel, and the three pairs are packed against the east edge, under
the columns where the engines' logic is placed. The free width lies west of engine 0,
where the west units need it. The controller's SRAM stands in that west strip, centred
under the ``VSS`` bump column at x = 40 um, with its pins facing west towards its own
logic. Every pin edge faces a channel shared with at most one other pin edge:

===================================  ===========  ===========  ==========
SRAM                                 x (um)       orientation  pins face
===================================  ===========  ===========  ==========
``u_rc.u_ram``                       31.644       R0           west
``g_eng[0]`` low, high               54.756       MY, R0       east, west
``g_eng[1]`` low, high               100.386      MY, R0       east, west
``g_eng[2]`` low, high               146.016      MY, R0       east, west
===================================  ===========  ===========  ==========

The high half of each pair starts 26.73 um after the low half. The four channels are
10.01 to 10.04 um wide (x = 21.600 to 31.644, 71.476 to 81.486, 117.106 to 127.116 and
162.736 to 172.746 um), each with a soft placement blockage from the core's south edge
to 6 um above the row (y = 50.16 um), so that the placer leaves the SRAM pins' routing
room. Every SRAM has a 1.08 x 0.54 um halo. Standard-cell rows reach the south edge
west of the controller's channel (x = 1.7 to 21.6 um) and in the 6.4 um between the
controller's SRAM and engine 0's pair. The arrangement was chosen from five compared at
placement (run record "Macro placement by data flow").

Pins. West and east pins are on M4 and north pins on M5, ordered by bus bit. The west
pins (``lv_``, ``qp_``, ``rq_``) and the east pins (``bs_``) lie between y = 46.2 and
127.0 um, above the SRAM row. On the north edge ``apb_`` lies between x = 20.6 and
88.6 um, the clocks and resets between 92.4 and 99.9 um, and ``scan_`` between 103.7
and 152.8 um.

Units. The floorplan holds each engine over its own pair with a placement region, the
column over the pair: the pair's width and half the 2.19 um gap to each neighbour, from
the top of the SRAM halo (y = 44.7 um) to the north edge. The columns are x = 53.7 to
99.3, 99.3 to 144.9 and 144.9 to 190.5 um, 3,800 um2 each and 3,635 um2 for engine 2,
whose column loses the merge's square. Each holds its engine's 1,813 to 1,832 um2 of
synthesized cells at 48% to 50%, under the planned 56%. The merge's
region is a 12.69 um square on the east edge at the middle of the ``bs_`` pins (x = 177.9
to 190.6 um, y = 80.2 to 92.9 um), sized from its 90 um2 at 56% and cut out of engine
2's column. ``flow/floorplan.py`` derives every box from the SRAM slots that it places and
from the pin spans, and the floorplan stage makes each unit's cells a group in its
region. The global placer keeps a group inside its region and every other cell outside
all regions, so the intake, requantizer, rate controller, APB bank and settings crossing
share the west strip, where the placer arranges them between the ``lv_``, ``qp_`` and
``rq_`` pins, the controller's SRAM and engine 0's column.

The regions end with the global placement. Spare groups, the scan-enable buffers,
repair buffers and the clock trees belong to no unit, and a region would keep them out
of the columns, so from the spares on every cell may go anywhere and legalization moves
cells only locally. The placement density is 0.80, so each engine stays together over
its pair instead of spreading over its whole column. The columns are not sized down to
56% of the core's height or width, because the band or the strips that this frees
draw the west units away from their ports, and a region for the controller in the
pocket west of its SRAM's channel covers the lowest ``lv_`` pins. Each of these cost
wire (run record "Release 1.5").

The picture shows where each unit lies on the final layout: engine 0 green, engine 1
yellow, engine 2 cyan, intake and requantizer magenta, controller red, merge dark green,
APB bank and core settings purple.

.. image:: images/sbec_units.png
   :width: 100%

=========================================  ======  ================  =======
unit                                       cells   x mean, 10-90%    y mean
                                                   (um)              (um)
=========================================  ======  ================  =======
engine 0 (pair at x = 54.8 to 98.2 um)     11,037  74, 58 to 89      86
engine 1 (pair at x = 100.4 to 143.8 um)   10,790  120, 104 to 135   85
engine 2 (pair at x = 146.0 to 189.5 um)   10,783  164, 150 to 180   85
intake, requantizer and store bus head     8,941   27, 5 to 50       66
rate controller (SRAM x = 31.6 to 48.4)    4,414   26, 11 to 45      70
merge                                      596     183, 179 to 189   87
APB bank and core settings                 3,506   34, 21 to 48      113
=========================================  ======  ================  =======

The table is taken from the release 1.5 closing layout (``make unit-report
STAGE=final``). Each engine's cell mean lies 2.6 to 3.8 um west of its pair's centre, and after
placement 100.0%, 99.8% and 99.5% of the engines' cells, and every cell of each context
file, lie in their own columns. ``make check-floorplan`` requires each engine's mean over
its pair and at least 90% of its cells in its region. Each context file sits in the
north part of its column, engine 1's at x = 104 to 129 um and y = 103 to 121 um (10% to
90% of its cells), over its own pair. The engines' SRAM pin nets average
20 um of half-perimeter against 41 um in release 1.4, where engine 1 was spread from
x = 55 to 166 um and its context file lay west of its pair. The controller's logic sits
beside the ``lv_`` pins and over the pocket that faces its SRAM's pins across their
channel, and the APB bank and settings crossing sit under the ``apb_`` pins.

Power grid. M1 rails under the rows, M5 stitches (0.12 um at 5.4 um) that bring the
rails up below the M6 straps, M6 straps east-west and M7 straps north-south. The M6
and M7 pitches divide the 50 um bump pitch, and a strap of each net runs through every
row and column of that net's bumps, so every feed point is a strap crossing. Over the
SRAM row M6 has 11 straps of each net per bump pitch (0.544 um), elsewhere 5 (VDD
0.416 um, VSS 0.544 um); M7 has 7 of each net per pitch (VDD 0.544 um, VSS 0.416 um).
A local M5 grid (0.408 um at 1.08 um) crosses the SRAMs' M4 supply stripes and reaches
M6. The straps take at most 20% of the M6 and of the M7 tracks. A track counts as taken
where a signal wire on it would stand closer to a strap than the kit allows, which is
0.072 um beside any shape wider than 0.033 um. A strap therefore takes its width and
0.176 um of tracks, and a few wide straps carry more metal for a given share than many
narrow ones. The grid stage reports 382 of 1,966 M6 tracks (19.4%) and 542 of 2,951 M7
tracks (18.4%).

Clock trees. ``clk`` and ``pclk`` each get a tree built with M5 wire estimates, a
BUFx12f root and LVT buffers (BUFx4, BUFx8, BUFx12f), with gated branches behind the
ICGs of "Scan and clock gating". Each SRAM's clock comes through its own gate. The
gates' clock pins are taken off the net while the tree is built. Each gate then stands
beside its SRAM's clock pin as an ``ICGx4`` and takes the net above the nearest register
leaf, so that it stands in for a leaf driver and the SRAM sees a register leaf's latency.
The synthesized ``ICGx1`` would drive the 25 fF clock pin with a 0.38 ns edge at SS
(design review DR-33). The tree is
then balanced again with the gates as sinks. The trees are measured at every corner and
mode after routing (insertion delay, skew and slew at every clock pin).

Spare cells
~~~~~~~~~~~

We place groups of spare cells after global placement, so that later fixes need only
metal and via changes. Each group is fixed before detailed placement, which places the
logic around it.

Mix. Each group holds 13 gates and ties and two or four flops, all RVT like most of the
logic:

* two INVx1, two NAND2x1 and two NOR2x1, from which any small function can be built;
* one AOI21x1, one OAI21x1 and one AOI22x1 (with the two inverters, the AOI22 makes a
  2:1 multiplexer);
* one XOR2x1, for the coders' arithmetic;
* one BUFx4, the design's own repair buffer (758 in the placed netlist against 29
  BUFx2), because it drives the detour of a fix to its group with a quarter of an
  INVx1's added delay;
* one TIEHIx1, itself a spare, and the TIELOx1 that every gate input and flop D of the
  group is tied to;
* two SDFHx1 on each clock that has at least 10 registers in the tile, or on ``clk``
  where no clock does.

Every spare output is left open. The gates and their tie net are ``dont_touch``, so repair
leaves them alone. A group is packed into two abutting rows, about 3.6 um wide with two
flops and 4.9 um with four, which lets it stand in the 4.2 um of rows between the
controller's SRAM and engine 0's pair.

Tiles. The core is cut into 9 x 6 tiles of 20.98 x 20.97 um, and each group stands on
free sites as near its tile's centre as it can within the tile. No point is then further
than 14.8 um from its tile's centre, or 21 um along the routing. A fix that reaches a spare
at that distance and comes back adds about 42 um of wire, or 7.3 fF at the kit's
0.173 fF/um. That costs an INVx1 spare about 47 ps at SS and the BUFx4 about 12 ps, both
within the +70.1 ps of setup slack that release 1.1 closed with. Halving the tile's area
would halve the added wire and double the groups. Adding half a group's width to the tile's
half-diagonal gives the 18 um limit that ``make check-spares`` holds for every kind.

A tile whose only free rows lie in an SRAM channel puts its group in the channel, under
the soft blockage, since the placer moves store registers and their inverters there
(30 to 60 cells in each channel), which would otherwise be up to 52 um from a spare. Six
tiles over the SRAM pairs have no free rows wide enough and get no group.

Flops. A spare flop's CLK joins the clock's port net before the tree is built, so the
tree builder balances it with the other sinks. Its D is tied low and its SE is on
``scan_en``. The flops are not ``dont_touch``, because that would stop the tree builder at
their clock pins. The stitcher then puts them on the chains of their own clock by
location, like every other flop, and they join the scan-enable tree. The ``pclk`` flops
stand in the north-west tiles that hold the APB bank (four in release 1.4, two in 1.5). In 1.4 two of these held only the
bank's read-data and staging registers by the ``apb_`` pins, 12 and 24 ``pclk`` registers
among 428 and 255 on ``clk``. A rule by share, such as a tenth of the tile's registers,
would have left those registers up to 50 um from a ``pclk`` spare.

Figures from the release 1.5 closing run (run record "Release 1.5"):

=========================================  ==============================================
item                                       placed
=========================================  ==============================================
groups                                     48 (8 of them in SRAM channels), 6 tiles empty
spare cells                                724, 1.21% of the 59,895 logic cells of the
                                           routed layout
gates and ties                             96 INVx1, 96 NAND2x1, 96 NOR2x1, 48 each of
                                           AOI21x1, OAI21x1, AOI22x1, XOR2x1, BUFx4,
                                           TIEHIx1 and TIELOx1
flops                                      96 on ``clk``, 4 on ``pclk``
area                                       93.1 um2, 0.39% of the core; placed
                                           utilization 62.9%
clock sinks                                ``clk`` 14,520 registers + 96 (0.7%) and the 7
                                           SRAM gates, ``pclk`` 466 + 4 (0.9%)
scan chains                                15 ``clk`` chains of 974 or 975 flops, the
                                           ``pclk`` chain 470
worst distance to a spare gate of a kind   14.9 to 16.0 um (limit 18 um)
worst distance to a spare flop of a clock  14.6 um on ``clk``, 13.6 um on ``pclk``
=========================================  ==============================================

In releases 1.2 and 1.4 the ``pclk`` spares are 8 flops in four tiles. In 1.3 the
bank's registers reached a fifth tile (column 2, row 5), which held two more. In 1.5 the
bank lies in two tiles, which hold 4.

Placed with and without the spares on the same netlist (the revision field's, before the
engines' start positions), the spares left the placed timing and the congestion estimate
almost as they were: setup WNS -30.0 ps and TNS -409.6 ps against -408.0 ps without,
hold WNS +15.4 ps in both, and global-route wire 459,927 um against 458,401 um with no
overflow. The tightest area, over engine 2's low SRAM near the channel mouth, went from
113% to 119% of what detailed routing can fill. On the closing layout insertion and skew
of ``clk`` at SS are 269.1 ps and 42.2 ps, against 269.4 ps and 39.2 ps in release 1.1.

After ECO 1. ECO 1 took 107 spare cells in 13 groups of the north-west, and left the
four groups beside the APB bank with no INVx1, NAND2x1 or BUFx4 (run record "ECO 1:
IRQ_STATUS cleared by a write of 1, on metal only"). We keep the rule for release 1.3,
for three reasons. The change fitted in the groups within reach of its pins, the nearest
three columns of tiles, and no gate or flop went short; the missing BUFx4 were replaced
by XOR2x1 with one input on the tie net. Most of the 84 gates came from the map, which
copies each differing register's cone from a netlist on five small masters and shares no
terms between cones, not from the logic of the change. And denser groups over the bank
would serve only changes there. Doubling the groups in the four tiles beside the bank
would cost 4 groups, about 8 um2 and 60 cells, and a change of ECO 1's size would still
reach the next column of tiles. Release 1.3 folds ECO 1 into its RTL, which restores
every spare, and its groups are placed by the rule above.

Derivative outline (release 1.7)
--------------------------------

Release 1.7 lays the same RTL (revision 0x06) out a second time, for a slot of 2:1
landscape shape. This layout is the level ``sbec_wide``. It is sold at 800 MHz only, so
it has its own synthesis at 1.25 ns, its own build folder (``build/sbec_wide``) and its
own sign-off configuration (``signoff/sbec_wide.toml``). It keeps every limit of
``sbec`` and adds a die-area goal of at most 25,405 um2, the die of the 1.5:1 part. The
same scripts build it with ``make LEVEL=sbec_wide``, which reads the derivative's
differences from ``flow/sbec_wide.mk`` over ``flow/config.mk``. The 1.5:1 part
(``sbec``, with its 1 GHz grade ``sbec_1g``) stays as released. The figures in this
section come from the derivative's first synthesis and floorplan (commit e40592d),
whose netlist and outline the closing layout at 8b29f55 keeps, and the placement counts
and pin spans from that closing layout.

Netlist. Synthesis at 1.25 ns gives 53,033 cells with 8,513.1 um2 of cells, against
53,175 cells and 8,541.6 um2 for the 1.5:1 part at 1.0 ns (run record "Release 1.6,
1 GHz speed grade"). With the seven SRAMs (7 x 16.72 x 42 um, 4,915.7 um2) the block
takes 13,428.8 um2, which asks for 23,979.9 um2 of core at 56%. By unit:

=====================================  ============
unit                                   cells (um2)
=====================================  ============
engine 0                               1,891.0
engine 1                               1,888.8
engine 2                               1,874.2
intake                                 1,068.9
rate controller                        657.4
requantizer                            470.5
settings crossing                      318.9
APB bank                               223.3
merge                                  90.8
store bus                              17.7
synchronizers                          1.2
top                                    10.4
=====================================  ============

Outline. The die is 2:1 and keeps the released part's margins, 1.728 um on the west and
east sides and 2.16 um on the south and north. Every size snaps to the 0.054 um site and
the 0.270 um row. The die's height is the core's plus 4.32 um, its width is twice that,
and the core takes the die's width less both 1.728 um margins. With *n* rows the core is
therefore (0.54 *n* + 5.184) x 0.27 *n* um, which is always a whole number of sites. The
floorplan script takes the row count nearest the 56% target among those whose die meets
the goal:

=====  ===================  ==========  ===========  =================  ==========
rows   core (um)            core        utilization  die (um)           die
                            (um2)                                       (um2)
=====  ===================  ==========  ===========  =================  ==========
400    221.184 x 108.000    23,887.9    56.22%       224.64 x 112.32    25,231.6
401    221.724 x 108.270    24,006.1    55.94%       225.18 x 112.59    25,353.0
402    222.264 x 108.540    24,124.5    55.66%       225.72 x 112.86    25,474.8
=====  ===================  ==========  ===========  =================  ==========

At 401 rows the core lies 26 um2 from the target, against 92 um2 at 400 rows, so the
core is 4,106 sites by 401 rows and the die 225.18 x 112.59 um. 402 rows would take the
die over the goal, so here the 56% size is also the biggest core that meets the
goal. ``CORE_SIZE`` in ``flow/sbec_wide.mk`` fixes this outline for later netlists, and
the floorplan measures 55.94%. The core's origin stays at (1.728, 2.160) um, where the
integration notes put the bump grid.

SRAM row. The SRAMs keep their order, orientations, 10 um channels, halos and channel
mouth blockages. The controller's SRAM stays under the ``VSS`` bump column at x = 40 um
with its pins west. The engine pairs (43.44 um each, face to face) are spread to the
engine columns instead of packed against the east edge. ``SRAM_PAIR_CENTRES`` puts their
centres at 79.014, 136.956 and 198.894 um from the core's west edge, which leaves
14.502 um between the pairs of engines 0 and 1 and 18.498 um between those of 1 and 2.
Engine 2's high SRAM ends 1.10 um from the core's east edge, just outside its 1.08 um halo.
Positions are in um from the die's origin:

=======================  ===================  ===========  ===================
SRAM                     x (um)               orientation  channel x (um)
=======================  ===================  ===========  ===================
``u_rc.u_ram``           31.644               R0           21.600 to 31.644
``g_eng[0]`` low, high   59.022, 85.752       MY, R0       75.742 to 85.752
``g_eng[1]`` low, high   116.964, 143.694     MY, R0       133.684 to 143.694
``g_eng[2]`` low, high   178.902, 205.632     MY, R0       195.622 to 205.632
=======================  ===================  ===========  ===================

Columns. Each engine is placed in a region above its pair that reaches from the SRAM
halo's top edge (y = 44.7 um) to the core's top edge (y = 110.43 um), 65.73 um. The
gaps between pairs are set from the synthesized engine areas at 56%. Engine 0's column
needs a gap of at least 13.7 um to engine 1's pair, and engine 2's column, which also
loses the merge's square, at least 17.9 um. We took 14.5 and 18.5 um, and engine 1's
column keeps the rest:

==========  ====================================  =========  =========  ==========
region      x (um)                                width      area       need at
                                                  (um)       (um2)      56% (um2)
==========  ====================================  =========  =========  ==========
engine 0    57.942 to 109.728                     51.786     3,403.9    3,376.8
engine 1    109.728 to 169.668                    59.940     3,939.9    3,372.9
engine 2    169.668 to 223.398, less the merge    53.730     3,364.4    3,346.8
merge       210.492 to 223.452, y = 71.28 to      12.960     168.0      162.1
            84.24 um
==========  ====================================  =========  =========  ==========

The west strip (x = 1.728 to 57.942 um, 56.2 um wide) holds the intake, rate
controller, APB bank and settings crossing, and the controller's SRAM. The gaps between
the pairs lie under the columns but outside every region, and the placer fills them
with the units that read all three stores: in the closing layout 2,232 of the
requantizer's 2,861 cells and 97 of the store bus's 150 stand there, next to the stores
that they read, and 5,670 of the intake's 6,009 cells stand in the west strip. Engine 1's
column takes half of each gap and so has 567 um2 more than it needs.

Pins. The pins keep their edges, layers and order by bus bit. The west and east spans
run from y = 46.188 to 109.452 um, 63.3 um for the 211 ``lv_``, ``qp_`` and ``rq_`` pins
and for the 79 ``bs_`` pins. On the north edge the APB pins take 0.03 to 0.24 of the core
width (x = 8.38 to 54.94 um), over the west strip, instead of the released 0.10 to 0.46.
Spread to 0.46 of this wider core they reached x = 103.7 um, the APB registers followed
them over engine 0's column, and the worst ``pclk`` register lay 27.9 um from a spare
flop on ``pclk`` against the 18 um rule (DR-62). The clock and reset pins stay in the
middle (0.48 to 0.52) and the scan pins at 0.54 to 0.80.

Power grid. The grid keeps the released layers and structure (M1 rails, M5 stitches,
M6 horizontal and M7 vertical straps on the 50 um bump lattice). The SRAM row takes
42 um of the 108.27 um core height, 39% against 33% on the 1.5:1 part. The band has 11
straps of each net per pitch (4.545 um pitch, 0.544 um wide), as on the 1.5:1 part.
North of the band M6 keeps 5 straps of each net per pitch, but VDD takes the 0.544 um
straps and VSS the 0.288 um ones. The nearest
``VDD`` bump row is 48 um south of the north edge and the nearest ``VSS`` row only 23 um,
and the drop map of the first layout put the worst ``VDD`` point north of the band, at a
clock buffer in engine 0's column (the worst ``VSS`` point is engine 2's high SRAM).
That layout gave 1.76% on ``VDD`` and 1.57% on ``VSS`` this way round, and 2.05% and
1.52% with the released widths, so ``VDD`` keeps the wide straps (DR-65). M7 has 7
straps of each net per pitch, ``VDD`` 0.544 um and ``VSS`` 0.416 um wide, as on the
1.5:1 part. The grid stage reports these shares:

=====  =========================  =========================
layer  ``sbec_wide``              ``sbec``
=====  =========================  =========================
M6     326 of 1,692, 19.3%        382 of 1,966, 19.4%
M7     635 of 3,465, 18.3%        542 of 2,951, 18.4%
=====  =========================  =========================

Bumps and feed points. Pitch and offsets of the bump lattice are those of the 1.5:1
part, counted from the block's origin, so the ``VDD`` lattice starts at (15, 12) um and
the ``VSS`` lattice at (40, 37) um. ``scripts/bump_sources.py`` places a feed point only
where a bump stands over one of its own net's M7 straps inside the core. The third
``VDD`` row (y = 112 um) falls beyond the core's top edge (110.43 um) and feeds nothing:

======  ========================  ==============  ===========  ===========
rail    bump columns x (um)       rows y (um)     feed points  on ``sbec``
======  ========================  ==============  ===========  ===========
VDD     15, 65, 115, 165, 215     12, 62          10           12
VSS     40, 90, 140, 190          37, 87          8            8
======  ========================  ==============  ===========  ===========

Sign-off feeds the grid at these points (``signoff/sbec_wide_bumps_aligned.toml``). For
information, the drop is also taken at three other alignments: the lattice moved 36 um
north, as for the released part, which puts the nearest ``VDD`` bumps about 4 um clear
of the SRAM row's top (``worst``); moved 25 um east, which takes the ``VSS`` column off
the controller's SRAM (``east``); and both, where ``VDD`` has its fewest feed points, 8
(``east_north``, DR-64). The run record "Release 1.7, 2:1 derivative" gives the drops.

Timing. The wider core lengthens three kinds of path, which the plan estimated from
these positions:

* The row-end path from engine 2 to the rate controller is about 175 um long, where
  the 1.5:1 part has about 130 um, and it still has one cycle.
* The store buses reach further east, since engine 2's pair stands 33 um further east
  than on the 1.5:1 part. They stay registered at each column, in hops of 54 to 59 um.
* The clock pin to the farthest sink is about 216 um. Skew must stay within 62.5 ps,
  5% of 1.25 ns.

In the closing layout of release 1.8 the worst path from engine 2 to the controller keeps
+344.5 ps at SS, the worst path overall +81.1 ps (inside engine 1's bit output), and the
``clk`` tree's skew is 34.2 ps (run record "Release 1.8, revision 0x07").

Limits of this design
---------------------

* A row of more than 2,048 records codes correctly but is never re-encoded. Where a
  re-encodable row would be re-encoded, it is accepted and counts in ``BIG_ROWS``, and
  the controller answers with higher quantizers.
* During a change of geometry no history is used until each slice has coded a frame
  on the new settings.
* A source that sends a slice's next row before that slice's quantizer holds up the
  beats of every slice until the verdict, since the waiting ``row_start`` beat stays at
  the head of the intake's input buffer.
* Three ``SIG`` contexts can never be selected (position 0 with *c* = 1 or 2, position 1
  with *c* = 2). Release 1.5 drops their flops but keeps the numbering, so indices 3, 4
  and 7 stay as gaps in the ``SIG`` class and ``NUM_CTX`` stays 60. Closing the gaps
  renumbers the contexts and waits for the next change of the syntax.
