Design review
=============

Before design work, the plan was broken down by working concrete cases through it step
by step: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each fault below
was shown by a failing case; the fix is in the specification, and the last column
names the testbench run or flow run that covers it. DR-12 to DR-16 come from a second
pass of the plan against the requirements, and DR-17 from the reset simulation of the
first layout. DR-18 and DR-19 come from a review of the release 1.1 floorplan, in which
the SRAM row moved. That review recomputed the row's positions, channels, pin spans,
taps and the drop argument and found the row itself sound. DR-20 to DR-27 come from a
review of ECO 1 (interrupt events as sets by a four-phase handshake, revision 0x02),
made from the specification change and the ECO plan alone, without the RTL patch or the
spare positions. DR-28 to DR-30 come from a review of revision 0x03 by a reviewer with no
part in it, given the specification and the interface. It worked normal operation, each
reset alone and both together in each phase of every crossing, an access and an event in
the first cycle after each reset, and power-on through the documents and the RTL, and ran
a bench of its own on the APB bank and the core's settings unit at five clock ratios, with
a model of a first synchronizer stage that resolves an edge late. DR-32 to DR-34 come from
a review of release 1.4 (the DR-31 fix and the SRAMs' clock gates) by a reviewer with no
part in it, given the specification and the interface. It worked normal operation, each
reset alone in mid-row and in a row's first cycle, scan shift and capture with the SRAM
gates, the change from shift to functional mode and the throughput budget, and timed the
gates on a routed layout of the change. DR-35 and DR-36 were found by the cases written to
look for other hangs of DR-31's kind. DR-37 to DR-39 come from the testbench's mending for
ECO 2 (revision 0x04): the ``SNAP_ERR_COUNT`` miss of short first rows, the two signs of a
re-encode verdict, and the order rules that the specification left out. DR-40 to DR-44
come from a review of that change by a reviewer with no part in it, given the
specification, the interface and the diff of the bench. It looked for checks that the
change weakened, row orders and verdicts that the new checks would pass wrongly, and
faults of the ECO in its ties, spare use, scan chains and new paths, ran the bench on cases
of its own and traced the revision bits through the ECO's netlist. DR-45 to DR-48 come
from a review of release 1.5 by a reviewer with no part in it, given the specification,
the interface, the diff against release 1.4 with ECO 2 and the units picture. It looked
for a region that cuts a data path, a place that spares or clock buffers cannot reach, a
context that the change of the ``SIG`` flops makes wrong and an assertion whose
first-reset record hides a fault. It measured the routed nets between units against 1.4,
timed the layout at SS, checked the spares and the clock trees, proved the placed netlist
equal to the RTL and ran random starts and a bad binarizer. It found no fault in the RTL
or the layout. The cross-unit nets grew (the read bus from engine 0 to the requantizer
from 5.5 to 27.3 um on average, engine 0 to the merge from 39.9 to 88.7 um), and the
tightest of them keeps +144.5 ps of setup at SS (the settings crossing to the
controller). The four findings are in the documents.

DR-49 comes from the review of the plan for the 1 GHz speed grade, made before its
limits were fixed. DR-50 to DR-53 were found by the first full sign-offs of release 1.6
and by CI. Release
1.6 was then reviewed by a reviewer with no part in it, given the specification, the
interface, the diff against release 1.5, the path-class table of the run record "1 GHz
speed grade" and the units picture. It looked for a register stage that changes what a
port sees beyond the interface, a bin loop cut into two cycles, forwarding that misses
back-to-back bins on one context, bins two items apart or a row start, an 800 MHz
constraint that changed and an exception without a proof. It traced every port handshake
of six bench runs on releases 1.5 and 1.6 side by side (the quantizer 5 cycles after the
last bin in every row, 4 + k for coincident row ends, ``bs_`` words 3 cycles later),
compared the coders of 1.5 and 1.6 on 20,000 random rows with independent random stalls
and contexts that repeat one and two items apart (429,046 chunks and 327,449 context
writes equal; the same bench fails with the two-ahead forwarding removed), expanded both
SDCs at each grade (with ``SPEED_GRADE`` unset or 800 both give release 1.5's 83 commands
exactly), and found no new exception. It found no fault that it could show. It noted that
``a_qp_latency`` accepts any quantizer of the slice within 8 cycles and so checks neither
the 5-cycle figure nor 4 + k; its trace covered those figures instead. DR-58 to DR-61
come from a review of the plan for the 2:1 derivative outline of release 1.7, made from
the requirements, the plan and the draft limits before any layout of it, with the
outline, column, strap and feed-point budgets recomputed. DR-62 to DR-65 come from a
review of the derivative's first layout by a reviewer with no part in it, who read its
floorplan, pictures, regions, pins, grid, constraints and worst paths against the plan
and the requirements and ran the project's checks and scripts on it. DR-66 comes from the
project's views check in the first sign-off of that layout. DR-67 to DR-70 are faults of
release 1.7, at the handshake ports in a reset, in the settings switch and in the count of
strap tracks. Revision 0x07 and release 1.8 mend them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Three engines end a row in the same cycle. With a serial controller of 1+1+4+1
       cycles and one ``qp_`` port the third quantizer left 9 cycles after the last
       bin, and 10 with four engines.
     - serious
     - The controller judges one row end a cycle, lowest slice first, in two stages;
       the *k*-th coincident quantizer leaves 4 + *k* cycles after the bin.
     - run ``coincident`` (all engines end together with a drain tick); the RTL
       assertion of the 8-cycle bound for each slice in every run
   * - DR-2
     - An all-zero row writes no record, and a full last word gives no sign that the
       row is over. The engine never codes the last bin and reconstruction waits.
     - serious
     - A row descriptor for each engine on the store bus (committed beats, row end,
       first row of frame). The engine codes zero groups up to the committed count.
     - run ``sparse`` (all-zero row, all-zero first row of a frame, exactly full
       last word, long sparse row)
   * - DR-3
     - A dense row at one beat a cycle writes a word every cycle into a single-port
       store; the engine's first read waited for the whole burst, or a bus word was
       lost.
     - serious
     - The west side issues no store command in one cycle of four, so the engine
       reads at least once in four cycles and a bus word never meets a busy port.
     - run ``dense`` (one slice at full beat rate, engine wait measured)
   * - DR-4
     - With bypass bins credited apart from context bins, a group of 16 levels of
       +-1 gave a bin-rate figure of at most 828 against a bound of 900.
     - serious
     - The figure counts the fewest cycles of the row's real bin order; each level's
       bypass bins follow its own context-coded bins.
     - run ``throughput`` (``FIGURE bin_rate_pm``, held to 900 by the limits)
   * - DR-5
     - 32-bit records gave 1,024 levels a row, about 2% of a 1080p block row, so the
       rows that overflow could mostly not be re-encoded.
     - serious
     - 16-bit records with escapes, 2,048 a store. A larger row codes, is counted,
       and is not re-encoded.
     - run ``reencode`` (a row of exactly 2,048 records re-encodes, a larger one
       is counted in ``BIG_ROWS``)
   * - DR-6
     - An idle engine with its clock gate closed got no edge during ``rst_n`` and kept
       its pointers and coder state.
     - serious
     - The synchronized reset is ORed into every clock-gate enable; the minimum reset
       length counts synchronizer, latch and applying edges.
     - run ``reset_core`` (reset with every engine idle and gated, then a row); the
       four-state reset simulation
   * - DR-7
     - After ``rst_n`` alone a toggle-based crossing took the settings again or not
       depending on the parity of earlier updates.
     - serious
     - Four-phase handshake, a committed copy frozen until acknowledged, and a
       ``need`` level from the core after its reset; settings act at frame starts.
     - run ``reset_apb`` (each reset alone after odd and even commits, and in each
       phase of the transfer)
   * - DR-8
     - Frames 0 and 1 read history words that nothing wrote; gate simulation starts
       memories at random.
     - serious
     - Valid flags for each slice and frame slot, cleared by ``rst_n`` and by a
       geometry change; without history the slice quantizer is used.
     - run ``settings``; the gate-level runs of sign-off from random starts
   * - DR-9
     - While F stayed above the mark every later row met the re-encode rule and was
       re-encoded at double step.
     - moderate
     - Re-encode only when F was at or below the mark before the row.
     - run ``reencode`` (a re-encoded row still over the mark; the next rows are
       not re-encoded)
   * - DR-10
     - With 50 um bumps a resistor mesh of the core with the SRAMs' current gave 2.4%
       to 5.1% static drop, over 3% at 80 of 100 alignments.
     - serious
     - The integration notes fix the block's origin so that bumps of both rails lie
       over the SRAM row; straps may be denser there within the 20% share.
     - sign-off's drop check at the stated alignment, and a run at the worst
       alignment, both recorded in runs/
   * - DR-11
     - The engine-count rule could pick four engines, whose nine SRAMs need about
       200 um of row in a core about 185 um wide.
     - serious
     - The count is the one nearest 50,000 cells among those whose SRAM row fits the
       core width.
     - the first synthesis's cell count by unit and the fit, recorded in runs/
   * - DR-12
     - A row overflows at its last bin. If ``qp_`` leaves 5 cycles later,
       reconstruction starts the next row before ``rq_`` has replaced the reference;
       the engine can also overtake the requantizer and code old levels.
     - serious
     - No ``qp_`` on a re-encode verdict. The engine reads a word only after the
       requantizer has written it back, and holds the row's terminating bin until
       ``rq_last`` is accepted; ``qp_`` follows within 8 cycles of that bin.
     - run ``reencode`` (``qp_`` for the slice's next row only after ``rq_last``);
       the 8-cycle assertion
   * - DR-13
     - Two slices end together with F = 900 and a mark of 1000, rows of 200 and 150
       bits. Counting the discarded 200 bits kept slice 1 from re-encoding and left F
       200 bits too high for good.
     - serious
     - Row ends are judged one a cycle in slice order; a re-encode verdict leaves F
       unchanged and only the second pass's bits are added.
     - runs ``coincident`` and ``workload`` (the bench's own buffer model checks every
       quantizer)
   * - DR-14
     - After reset nobody sent the first quantizer, and a commit at a frame boundary
       reached only rows already quantized under the old settings.
     - serious
     - The first quantizer of each slice is sent when the first settings arrive. A
       slice switches to a pending set at its last row end of a frame, before its
       next quantizer is computed.
     - every run (the bench waits for the first quantizers); run ``settings``
   * - DR-15
     - After ``rst_n`` alone a frame start could be taken before the settings came
       back, and a reset shorter than one ``pclk`` period went unseen by the APB
       side.
     - serious
     - ``lv_ready`` stays low until a complete set has arrived, and the core holds
       ``need`` high from its reset until then, so the APB side needs no sight of
       the core's reset.
     - run ``reset_core`` (an ``lv_`` beat offered in the first cycle after reset)
   * - DR-16
     - Slices advance independently. A new geometry taken at slice 0's frame start
       was applied to slice 2 still coding the old frame.
     - serious
     - The core keeps the active and the pending set and switches each slice at its
       own frame boundary; another set is taken only when every slice has switched.
       History validity is kept for each slice.
     - run ``settings`` (slices staggered across a commit with a geometry change)
   * - DR-17
     - Both resets asserted together at their minimum lengths: the core leaves reset
       about 17 ns before the APB side's reset applies, samples the APB side's
       uninitialized request and committed copy, and takes them as its first set
       (found by the four-state reset simulation of the final netlist).
     - serious
     - The core takes a request only while ``presetn``, synchronized into ``clk``, is
       high.
     - the four-state reset simulation (resets together, APB first, and a reset that
       no edge sees, which must fail)
   * - DR-18
     - The floorplan section's unit table still gave the 1.0 placement: engine 0's
       mean at x = 122 um, 23.8 um east of its new pair, and the means of engines 0
       and 1 both over engine 1's pair, against a text that puts each pair under its
       engine.
     - moderate
     - The unit table, its text and the picture are taken from the 1.1 closing
       layout.
     - ``make check-floorplan`` (each engine's mean over its own pair, in CI); the
       run record "Closing run, release 1.1"
   * - DR-19
     - The integration notes quoted the 1.0 drop, and the worst alignment moved the
       bumps only north. With the controller's SRAM centred on the ``VSS`` column
       (x = 40 um), a 25 um shift east takes that column off it, which was never run.
     - minor
     - The drop is run on the 1.1 layout at the fixed alignment, 36 um north and 25 um
       east, and the notes quote it.
     - sign-off's drop check, and ``-D bumps=worst`` and ``-D bumps=east`` runs
       recorded in runs/
   * - DR-20
     - ``rst_n`` alone at 8 ``clk`` cycles, asserted while a set is on its way. The
       reset clears ``irq_req`` before the APB side has taken it, and the next set,
       sent after the reset, is acknowledged by the stale acknowledge of the first and
       is lost (8 ``clk`` cycles are shorter than the 2 ``pclk`` cycles of the APB
       side's synchronizer).
     - serious
     - In revision 0x02 ``rst_n`` must last at least 32 ``clk`` cycles, which covers
       2 ``pclk`` edges, one capture window and the 3 ``clk`` edges in which the core
       sees the stale acknowledge fall. Revision 0x03 clears the core side of the
       handshake with ``presetn`` as the core sees it, so ``rst_n`` never cuts a sent
       set and its minimum is 8 cycles again. The interface ("Revisions") and the
       integration notes ("Clocks and resets") give the minimum of each revision.
     - run ``irq_reset_race`` (``rst_n`` of 8 to 31 cycles, 6,144 cases): revision 0x02
       loses 45 sets at 8 to 10 cycles, 0x03 none (run record "DR-20: a core reset
       across an event set"); run ``irq_reset`` at 8 cycles across a whole handshake
   * - DR-21
     - ``irq_data`` cleared by ``rst_n`` within a flop window of the APB side's take:
       the bits of one set can resolve apart.
     - moderate
     - ``irq_data`` has no reset. It changes only at a send and is read only behind
       the request.
     - the RTL patch (no reset term on ``irq_data``); no run can show it at the ports,
       since a set cut by the reset may arrive as 0000
   * - DR-22
     - The APB side needs three new ``pclk`` flops (two synchronizer stages and the
       acknowledge), and spare flops follow the clock of their tile's registers, so
       the die may hold none on ``pclk``.
     - serious
     - The spare groups give each clock with at least 10 registers in a tile its own
       two flops, which puts 8 ``pclk`` spare flops in the north-west tiles beside the
       APB registers. Flops that the change frees may be taken too, only where their
       clock matches.
     - the ECO's map report (clock and distance of each flop used) and sign-off's
       crossing check of the ECO layout
   * - DR-23
     - No spare flop has a reset pin, so a new register with an asynchronous reset has
       no spare of its kind.
     - moderate
     - The new registers reset synchronously from the block's synchronized resets, as
       every register of the design does, so the resynthesized netlist maps onto
       plain flops and gates.
     - the ECO's equivalence proof (edited netlist against the resynthesized one) and
       sign-off's ``equiv`` check of the ECO layout
   * - DR-24
     - The latency bounds counted synchronizer edges that a first stage can miss: an
       ``irq_req`` edge inside the capture window arrives one ``pclk`` edge late.
     - minor
     - The specification gives the bounds in simulation (1 ``clk`` + 3 ``pclk`` idle,
       9 ``pclk`` + 6 ``clk`` with a set in flight) and the interface adds one
       destination edge for each crossing in silicon.
     - run ``irq_clear`` (bounds measured at all 8 ``clk`` phases of a ``pclk``
       cycle); missed edges are not simulated
   * - DR-25
     - ``irq_data`` to ``IRQ_STATUS`` is four ``clk`` to ``pclk`` paths with no
       synchronizer of their own, undeclared, and the handshake needs them settled
       before ``irq_req`` arrives.
     - minor
     - The ECO's sign-off configuration declares them as data qualified by the
       request's synchronizer. The constraints already bound every path between the
       two clocks to one ``clk`` period (1.25 ns, datapath only), so the word settles
       long before the request's second stage takes it.
     - sign-off's crossing check and timing of the ECO layout
   * - DR-26
     - Scan capture changes: spare flops captured 0 in release 1.2, and after the ECO
       about ten capture functional values, two of them across clocks.
     - minor
     - Capture patterns must be made again on the ECO layout with the new first
       stages masked. The integration notes ("Scan", capture patterns) list every first
       synchronizer stage between ``clk`` and ``pclk`` by instance name, with the
       pattern ``*.u_sync_*.stage1``, and the handshake-qualified words that a pattern
       must also mask when it loads their second stage high. Release 1.3 has the same
       seven first stages in its RTL.
     - not covered: the flow makes no capture patterns, and only the chains' shift is
       simulated (DR-26 stays open)
   * - DR-27
     - Two statements were wrong for revision 0x02: a core event meeting a snapshot
       capture "shows in the next snapshot", and a set acknowledged by ``presetn``
       "arrives again" although its acknowledge rises with its arrival.
     - minor
     - The first is limited to revision 0x01; the second names a set whose
       acknowledge the core had not yet seen.
     - the interface, "Requests that meet"; run ``irq_clear`` (``presetn`` sweep)
   * - DR-28
     - ``rst_n`` of 8 cycles asserted within about 25 ns after the core acknowledged a
       snapshot. ``snap_ack`` and ``snap_data`` were cleared by ``rst_n``, and the APB
       side's synchronizer still showed the acknowledge, so it took the 104-bit word 0.05
       to 0.4 ns after the reset cleared it, or after the core captured a new snapshot on
       the request that the reset had left high. ``SNAP_*`` could read a mix of old and
       new bits. The first case exists at any ``rst_n`` length and in revisions 0x01 and
       0x02 too; the second only at the 8 cycles that 0x03 brings back.
     - moderate
     - The snapshot handshake belongs to the APB reset, as the event handshake does:
       ``snap_ack`` and the core's synchronizer of ``snap_req`` are cleared by ``presetn``
       as the core sees it, ``snap_data`` has no reset, and the core captures only out of
       reset. A snapshot captured before ``rst_n`` arrives with its own counts.
     - run ``snap_reset`` (``rst_n`` of 8 cycles at each ``clk`` offset after the
       acknowledge, at 10 and 10.020 ns ``pclk``), and the bench's assertions that
       ``snap_data``, ``irq_data`` and the committed settings are stable at every edge
       that takes them
   * - DR-29
     - ``presetn`` alone with ``clk`` stopped. The core sees no APB reset, keeps
       ``irq_req`` high, and the APB side takes the same set again after its reset,
       against the interface's "a set in flight is dropped".
     - minor
     - The interface and the integration notes require ``clk`` to run while ``presetn`` is
       low, and the specification says what happens without it.
     - the interface and the integration notes; the reviewer's directed case with the
       clock held is not a bench run
   * - DR-30
     - The ``presetn`` outcomes were stated from its fall. The APB side applies the reset
       at its third ``pclk`` edge, so a set arriving before that edge raised ``apb_irq``
       for up to 20 ns (26 of 43 delays in the reviewer's sweep), and the core, which sees
       the reset 2 ``clk`` edges late, could still send a held event into a set that the
       reset then dropped.
     - minor
     - The specification and the interface state both outcomes from the edge at which each
       side applies the reset.
     - run ``irq_reset`` (``presetn`` at its minimum across a whole handshake, with the
       crossing model's outcome at every ``pclk`` edge), and its cases with an event 0 to 3
       ``clk`` edges before ``presetn`` falls
   * - DR-31
     - Found while settling mutant 105, not by the review. The sink holds ``bs_tready``
       low while an engine waits to push a row's last word, ``BEATS`` was raised at the
       frame boundary, and the slice's next row opens with zero beats past the old row's
       end. The group former fills groups of zeros from the new row's descriptors while
       the engine waits, their bins are coded and their bits reach the bit tail, and the
       engine, which starts a row only with the bit tail empty, never starts the next
       row. Every input is legal, and the slice stops.
     - serious
     - Release 1.4: the engine owns the row boundary. Its group former reads the row
       descriptor only in the code state, so nothing of the next row enters the coding
       pipeline before that row's start (specification, "Row sequence of an engine").
       Assertion ``a_bin_in_pass`` holds that no bin is handed to the coder outside the
       code state.
     - case ``sink_hold_long``: watchdog on release 1.3, where the assertion fires in
       engine 1's wait state; passes on 1.4. Cases ``boundary_engines``,
       ``boundary_short`` and ``boundary_settings`` hang on 1.3 and pass on 1.4
   * - DR-32
     - The first form of ``a_bin_in_pass`` held ``item_take |-> coding``. The coder's
       ``item_take`` is a ready, high while its input stage is empty, so the assertion
       fired in idle as soon as the datapath clock ran: every run of the changed RTL
       stopped at 503,000 ps in engine 0 in state 0.
     - serious
     - The assertion checks a bin handed over, ``item_valid & item_take |-> coding``.
       Added alone to the release 1.3 RTL it fires in ``sink_hold_long`` (engine 1, wait
       state, at 1,323 ns), and it holds in every run of 1.4.
     - every bench run; ``sink_hold_long`` on the 1.3 RTL with the assertion as its
       failing case
   * - DR-33
     - Each SRAM's clock came through the synthesized ``ICGx1``, which drives the
       macro's 25 fF clock pin with a 0.38 ns edge at SS, against 0.32 ns allowed, and
       put the macros about 150 ps behind their flops (gates at 210 to 221 ps, macros at
       406 to 421 ps, registers at 237 to 264 ps). The clock-tree check failed on
       insertion and skew, and hold repair added 1,123 buffers on the macro inputs.
     - serious
     - The tree stage makes the seven SRAM gates ``ICGx4`` (``SRAM_CLOCK_GATE``) as they
       join the tree beside their macros.
     - sign-off's slew check and ``make check-clocks`` on the 1.4 layout
   * - DR-34
     - Four statements disagreed with the change: the reset was said to be ORed into
       every clock-gate enable, though the SRAM gates take none; the integration notes
       listed no SRAM read register for capture masks; the read register was said to stay
       on the free clock, though synthesis gates it by ``read_pending``; and nothing was
       said to read an SRAM before its first write after a reset, though the controller
       reads history words whose valid flags then discard them.
     - minor
     - The specification and the integration notes now say each of these as it is.
     - the documents; capture patterns are still not made (DR-26)
   * - DR-35
     - A slice sends one-beat rows of zeros, two in a row with the same ``frame_first``.
       The second row writes no word and its only descriptor equals the first row's last
       one, and the intake sent a descriptor only when it differed from the last one
       sent, so the store never saw the row open and the slice stopped. Two-beat rows of
       zeros stopped the same way when the bus had no free cycle between the two beats.
       Every input is legal. Releases 1.3 and earlier have it too.
     - serious
     - The intake always sends a row's first descriptor.
     - case ``boundary_one_beat`` (watchdog on 1.3, passes on 1.4)
   * - DR-36
     - A commit changes the geometry while slice 0 is in mid-frame. Slice 1 switches at
       its frame end, and ends more frames of the new set before slice 0 switches. The
       controller cleared slice 1's history valid flags again at each of those frame ends,
       where the specification clears them once, at the slice's own switch, so slice 1's
       quantizers fell back to ``SLICE_QP`` (44 where the model gives 35).
     - moderate
     - A slice's frame end counts as its switch only while it has not yet switched.
     - case ``history_switch`` (fails on 1.3, passes on 1.4)

   * - DR-37
     - A case commits ``BEATS`` = 2, resets the core and sends a first row of two beats,
       numbered right. The core takes the set before the first beat, as the
       specification requires, and counts no error, but the bench learned the set only at
       the first ``qp_`` result, three cycles later, and judged the ``row_end`` beat
       against its bring-up ``BEATS`` of 480. It expected ``SNAP_ERR_COUNT`` 1 and read
       0. First rows of one to three beats showed it, on every release. The block is
       right.
     - moderate
     - The bench judges such beats against every set that the core can have taken, and
       fails if they disagree.
     - cases ``snap_err_one_beat`` and ``snap_err_two_beats`` (``SNAP_ERR_COUNT 3,
       expected 4`` before the fix; pass after it); an intake copy that ignores row
       mismatches fails both
   * - DR-38
     - With ``bs_tready`` low during a re-encode, the row's ``rq_`` beats leave before
       the first pass's last word with ``tuser[0]``. The interface leaves that order free,
       but the bench took the second sign as a second verdict (``bs_ tuser[0]: slice 2
       row 1 re-encoded after its verdict``).
     - moderate
     - The bench opens the verdict on whichever sign comes first and checks the other as
       part of it.
     - case ``boundary_reencode``; RTL copies without ``rq_valid`` and without
       ``tuser[0]`` each fail it and ``reencode``
   * - DR-39
     - The specification's order check named three rules and ``STATUS.ORDER_ERR``. The
       intake also counts a ``row_start`` on an open row or missing on a row's first
       beat, and a row's 16,384th beat without ``row_end``, and the flag is in
       ``IRQ_STATUS``.
     - minor
     - The specification lists every rule that the intake applies and names
       ``IRQ_STATUS.ORDER_ERR``. The model applies the same rules.
     - model tests ``Intake`` (a model without the flag rules fails them)
   * - DR-40
     - The bench's own count of order errors took ``row_start`` only as a beat index of
       0, never closed a row at its 16,384th beat and counted by slice, where the
       specification counts by engine with an open row. ``snap_err_one_beat`` with its
       last row's first beat lacking ``row_start`` failed a correct block
       (``SNAP_ERR_COUNT 5, expected 4``), and a block that restarted its count on
       ``row_start`` would have passed.
     - serious
     - The bench applies the specification's rules exactly, per engine. The generator
       can set or clear the row flags where the coding stays the same.
     - cases ``order_flags`` and ``order_long_row`` (the old bench expected 31 and
       16,384 errors where the block counts 14 and 1); an intake copy without the
       ``row_start`` rule fails ``order_flags``
   * - DR-41
     - The change's first text of the interface said the re-encoded payload's first
       word follows the row's last ``rq_`` beat, and the bench failed a payload word
       before the first ``rq_`` beat. With ``rq_ready`` held low the block sends words
       before any ``rq_`` beat, since the requantizer writes words back before their
       beats leave and the engine holds only the terminating bin. A stricter bench saw
       the first re-encoded word after 18 of a row's 640 ``rq_`` beats in ``reencode``.
     - moderate
     - The interface says that only the payload's last word follows the row's last
       ``rq_`` beat. The bench checks that, and no longer fails earlier words.
     - case ``reencode_rq_hold`` (four words before the first ``rq_`` beat);
       ``+rq_hold`` and ``+rq_hold_last`` in every run; an engine copy that does not hold
       the terminating bin fails ``boundary_reencode``
   * - DR-42
     - After ``make eco-layout ECO_NAME=eco2`` the ECO's GDS and views were still those of
       an earlier map, one that put bit 1 on bit 3's tie, while the DEF, database and
       netlist were new, and the ECO's source copy held an older bench.
     - serious
     - Sign-off of the ECO rebuilds the GDS and the views from the final layout's content
       and the source copy from the patches, as the closing run did, and
       ``eco-layout`` now streams the GDS too.
     - sign-off of ECO 2 (DRC, LVS and routing on the GDS of the final layout)
   * - DR-43
     - No case queues two re-encode verdicts of different slices, so the requantizer's
       service in verdict order is not run.
     - moderate
     - The generator queues rows of different slices: it judges their first passes before
       any re-encoded pass, and requires each verdict to turn to an accept once another
       queued row's re-encoded pass is counted, so a block that does not queue fails.
       The bench does not check the order of different slices' ``rq_`` rows.
     - cases ``reencode_queued``, ``reencode_queued_flowing``, ``reencode_queued_rq_hold``
       and ``reencode_queued_three``; a case whose second verdict comes after the first
       row's re-encoded pass fails. A requantizer that takes the lowest slice first passes
       (open)
   * - DR-44
     - The bench checked ``scan_out`` only for unknown values, where the interface says
       it is low until the chains are stitched.
     - minor
     - ``scan_out`` must read 0 in the simulator's own runs (``+scan_tied``) and in
       sign-off's extra bench (define ``SCAN_TIED``). The design's bench keeps the check
       for unknown values only, because sign-off runs it on the stitched netlist with the
       same plusargs.
     - the simulator's runs and the extra bench; an RTL copy with ``scan_out`` at 0001
       fails
   * - DR-45
     - ``ID[7:0]`` of release 1.5 reads 0x05, and the interface's revision table and the
       specification's reset lengths ended at 0x04, so a driver could not place a 1.5 part.
     - moderate
     - The revision table, the integration notes and the specification give 0x05 (release
       1.5, ``IRQ_STATUS`` on the APB side alone, ``rst_n`` at least 8 cycles) and how
       software tells 1.3, 1.4, 1.4 with ECO 2 and 1.5 apart.
     - document review; every gate-level run of 1.5 reads 0x05
   * - DR-46
     - The specification's floorplan section still said that the units are not fenced and
       that each engine is shifted between two spreads, with release 1.4's unit table.
     - moderate
     - The section gives the regions, their derivation and why the columns are not sized
       down, with the units picture and table of the 1.5 closing layout. The run record
       "Release 1.5" keeps the placement attempts.
     - ``make check-floorplan`` (region share), ``make unit-report STAGE=final``
   * - DR-47
     - The verification plan and the README still listed the assertions that fire from
       random register values as open.
     - minor
     - The plan's section "Release 1.5: unused contexts and assertions before reset" gives
       the first-reset records and the random-start sweeps; the item left the open lists.
     - random starts with assertions on: 320 of 320 and 200 of 200 runs pass on 1.5, where
       4 and 49 seeds fire on 1.4; the reviewer's 80 Verilator runs pass on 1.5 and 32 fail
       before the change
   * - DR-48
     - ``a_context_read`` and ``a_context_written`` were not shown failing, and the
       verification plan's survivors table named mutants on flops that release 1.5 drops.
     - minor
     - A binarizer copy that carries the neighbour flags into the next group fires both
       (contexts 3, 4 and 7) before the bench's own check fails; the survivors table of the
       new draw is in the plan.
     - the bad binarizer in ``sink_hold_long`` and ``dense``; sign-off mutants of the
       closing run (27 of 30, 19 of 20)
   * - DR-49
     - The first plan of the 1 GHz grade scaled the port budgets with the period, to
       352 ps west and 500 ps east. An input path with 600 ps inside the block then shows
       +8 ps at 1.0 ns but misses the adjacent block's 440 ps by 80 ps, and a ``bs_tready``
       path of 416 ps passes at 500 ps and misses the stream DMA's 625 ps by 81 ps.
     - serious
     - The 1 GHz grade's limits keep the specification's budgets in time (440 ps west,
       625 ps east, 4.5 ns APB); only the core period, the crossing and reset bound and the
       SRAMs' draw change. The SDCs take the budgets from ``SPEED_GRADE`` per grade.
     - sign-off of ``sbec_1g`` on the 1.6 layout; the path report's ``PORTS`` lines in the
       run records "1 GHz speed grade" and "Release 1.6, 1 GHz speed grade"
   * - DR-50
     - Each SRAM's clock gate took a leaf driver's place in the register tree. The gate and
       the macro's 25 fF clock pin are slower than a leaf buffer, so the seven macros stood
       11 to 23 ps behind the latest register at SS, and the tree's skew was 55.6 ps
       against the bound of 5% of the 1 GHz period (50 ps) in the first full sign-off of
       release 1.6.
     - moderate
     - The gate takes the net one buffer above its nearest leaf (never across an
       inverter), which puts the macros among the registers: skew 41.8 ps at SS on the
       closing layout.
     - ``make check-clocks`` at 1 GHz, in ``make signoff``
   * - DR-51
     - On the first layouts of release 1.6 the views read ``qp_ready`` 10.3 ps and then
       22.5 ps better than sign-off, over the 10 ps that integration may rely on. Its worst
       path ran 300 ps through the queue's count adder (ten cells, two of them hold
       buffers), which carries 36 ps of derates; inputs whose paths are one or two cells
       read about 3 ps better. We take it that the timing model holds the derates of a long
       input path only in part; that is not proven.
     - moderate
     - The quantizer queue's next state is formed for both outcomes from registers, and
       ``qp_ready`` selects last, so it passes one select on its way in.
     - ``make views-check`` at both grades, in ``make signoff``
   * - DR-52
     - With every unit's change in, the netlist took 8,803 um2 of cells, and the fixed
       outline's starting utilization was 57.74%, over the specification's 56% by more
       than the one point that the floorplan check allows; CI's floorplan check failed.
     - serious
     - The west units' restructuring (rate controller, settings crossing, intake, 218 um2)
       was taken back, since repair closes their classes at 1 GHz without it: 56.64%.
     - ``make check-floorplan``, in CI
   * - DR-53
     - Sign-off read ``scan_in[0]`` to its chain's first flop at +6.1 ps of hold at FF,
       30.6 ps below the flow's own estimate (+36.7 ps), under the +10 ps that every port
       must keep. The flow repaired port hold to 30 ps, which did not cover that gap.
     - moderate
     - The port hold margin is 60 ps: every port keeps +40.4 ps at FF on the closing
       layout.
     - the ports' hold at FF from sign-off's figures, in ``make views-check``
   * - DR-54
     - With the write lead added to ``irq_clear``'s steering runs, the runs took a set at
       any edge from the first after its row. An event synchronizer of one flop makes the
       set arrive at the 2nd ``pclk`` edge at 1.0 ns, which the earlier floor of 3 had
       failed; the steering block then passed it.
     - minor
     - The floor of 3 edges is back, with a message of its own. The lead is taken only
       where a drifting ``pclk`` moves the write before the row.
     - a copy with one synchronizer flop on ``irq_req``, ``irq_clear`` at 1.0 ns: "the set
       arrived at the 2th pclk edge after its row"; ``make sim-bad``
   * - DR-55
     - The bench ran at any ratio of ``pclk`` to ``clk``. Below 8, which the
       specification does not allow, it passed; at 16 and 20 it failed with messages that
       blame the design; at 8.33 it swept 8 phases and reported "8 of 8"; below 0.5 its
       phase count would be 0 and the phase check would pass with 0 of 0.
     - minor
     - The bench fails at its start unless ``pclk`` is within 0.05 of 8 or 10 ``clk``
       periods, the two speed grades.
     - ``+period_ns=1.2`` and ``1.5``: "is not a ratio of the speed grades, 8 or 10"
   * - DR-56
     - The reset, race, snapshot and second-event sweeps counted ``clk`` cycles written for
       8 to a ``pclk`` cycle, while a crossing takes its time mostly in ``pclk`` cycles. At
       10 the snapshot sweep ended 31 ns after the capture instead of 50 ns, the reset case
       let ``rst_n`` fall 2 ``pclk`` cycles before ``presetn`` where both must fall
       together, and ``irq_reset`` at 10.030 ns on the routed netlist reached no set dropped
       in flight as a handshake closes ("did not reach every distance from 0 to 3 clk
       edges and both outcomes").
     - moderate
     - Each such bound scales by the ratio, so the sweeps span the same time at both
       grades; at 8 nothing changes.
     - ``make netlist-extra`` at 1.0 ns; the sweep counts in the verification plan,
       "Release 1.6 at both grades"
   * - DR-57
     - The twins of the crossing runs on a 10.020 ns ``pclk`` meet a ``clk`` edge every 50
       ``pclk`` cycles at 1.0 ns, first at 409.51 ns, which the bench's crossing model cannot
       order. In the first sign-off of the 1 GHz grade they failed at that edge, and the
       README and the verification plan had reported them passing.
     - moderate
     - The 1 GHz configuration runs them on a 10.030 ns ``pclk``, whose edges stay 5 ps off
       the ``clk`` grid; the 800 MHz configuration keeps 10.020 ns.
     - the three runs in sign-off of ``sbec_1g``, and on its routed netlist
   * - DR-58
     - The plan gave the 2:1 derivative a 221.8 x 108.3 um core, which falls between
       sites and rows. Snapped to them, 402 rows make the die 225.72 x 112.86 um
       (25,475 um2), above the 25,405 um2 goal. Sizing for release 1.6's 13,457 um2 at
       56% calls for 24,031 um2 of core, more than the 24,006 um2 of the biggest core
       that meets the goal. A core sized by an aspect ratio ends up either with an east
       margin below 1.728 um or with a 25,597 um2 die.
     - serious
     - Without a core aspect ratio the floorplan script keeps the die 2:1 on whole rows
       with the margins round the core, and takes the row count nearest the 56% target
       among those whose die meets the goal. It refuses a die over the goal or an east
       margin under 1.728 um. On the derivative's first synthesis (13,428.8 um2) that is
       4,106 sites by 401 rows, 221.724 x 108.27 um, in a 225.18 x 112.59 um die of
       25,353.0 um2, at 55.94%.
     - the floorplan stage and ``make check-floorplan`` of ``sbec_wide``, in CI and in
       ``make signoff``; sign-off's die-area goal of ``sbec_wide``
   * - DR-59
     - The SRAM band covers 39% of the derivative's 108.27 um core height (42 um),
       where it covers 33% on the 1.5:1 part. With the released 15 straps of each net a
       pitch, M6 straps would cover 356 of the 1,692 tracks, 21.0%, over the 20% at
       which the grid stage stops (M7 17.9%). Cutting the band to 13 a pitch gives
       about 18.7%, and narrowing it to 0.416 um about 18.0%.
     - serious
     - The band has 13 straps of each net a pitch (3.846 um pitch, 0.544 um). The grid
       stage reports M6 310 of 1,692 tracks (18.3%) and M7 618 of 3,465 (17.8%).
     - the grid stage's share check, in CI; the strap check
       (``scripts/check_straps.py``) and sign-off's static IR drop of ``sbec_wide``, in
       ``make signoff``
   * - DR-60
     - The plan made engine 2's column 51 um wide. Over its 65.73 um it holds
       3,352 um2, and taking out the merge's 161 um2 square leaves 3,191 um2. An engine
       of 1,830 um2 at 56% needs 3,268 um2, so the floorplan script refuses the column.
       The plan's areas were also low: release 1.6's engines exceed 1,830 um2, and its
       west units come to about 2,800 um2 rather than 2,000.
     - moderate
     - The pair gaps are set from the engine areas of the derivative's own synthesis,
       14.502 and 18.498 um against at least 13.7 and 17.9 um. Engine 2's column
       (x = 169.668 to 223.398 um) less the merge's 12.96 um square has 3,364.4 um2
       against 3,346.8 um2 at 56%, engine 0's 3,403.9 against 3,376.8 and engine 1's
       3,939.9 against 3,372.9. The plan's figures were corrected.
     - the floorplan script's region check; ``make check-floorplan`` of ``sbec_wide``
       (at least 90% of each engine's cells in its region)
   * - DR-61
     - The third ``VDD`` bump row, at y = 112 um, sits 1.57 um beyond the core's top
       edge (110.43 um) and meets no strap. That leaves ``VDD`` 10 feed points, two
       fewer than on the 1.5:1 part, with ``VSS`` at 8, and the nearest ``VDD`` row is
       about 48 um south of the north edge. No drop figure had been computed for this
       grid.
     - moderate
     - ``scripts/bump_sources.py`` places a feed point only where a bump stands over one
       of its own net's M7 straps inside the core (10 on ``VDD``, 8 on ``VSS``). North
       of the band ``VDD`` takes the 0.544 um M6 straps and ``VSS`` the 0.288 um ones.
     - sign-off's static IR drop of ``sbec_wide`` at the fixed bump alignment, in
       ``make signoff``; the run with the bump grid moved 36 um north, for information
   * - DR-62
     - On the first layout of ``sbec_wide`` the north pin span of the APB bank was the
       released 0.10 to 0.46 of the core width, x = 23.9 to 103.7 um on the wider core.
       The APB registers followed their pins over engine 0's column, 25 of them east of
       the west strip up to x = 119.4 um, and a tile there held only 4 ``pclk``
       registers, below the 10 that earn a ``pclk`` spare flop. ``u_apb.apb_prdata[23]``
       lay 27.9 um from the nearest spare flop on ``pclk``, over the 18 um rule, so the
       spare check failed in CI and in ``make signoff``.
     - moderate
     - The north spans are a setting (``NORTH_PIN_SPANS``, released values unchanged),
       and the derivative puts its APB pins at 0.03 to 0.24 of the core width, over the
       west strip. The worst ``pclk`` register is then 13.5 um from a spare flop.
     - ``make check-spares`` of ``sbec_wide`` on the placed DEF in CI, and on the final
       DEF in ``make signoff``
   * - DR-63
     - The specification put the requantizer and the store bus's head in the west strip.
       In the first layout 2,144 of the requantizer's 2,902 cells and 150 of the store
       bus's 151 lay east of it, most in the 14.5 and 18.5 um gaps between the pairs,
       below the columns and outside every region. Engine 1's column, which takes half
       of each gap, had 567 um2 more than it needs.
     - minor
     - No fault in the layout: the units that read all three stores sit beside them,
       and their paths keep +222 ps or more at SS. The specification now describes
       the placement as built, with the closing layout's counts.
     - ``make unit-report STAGE=final LEVEL=sbec_wide``; the run record "Release 1.7,
       2:1 derivative"
   * - DR-64
     - The derivative's drop "at the worst alignment" used the released part's shift of
       36 um north, which is not the worst for this lattice. With the lattice also
       moved 25 to 35 um east ``VDD`` has 8 feed points, against 10 at the 36 um shift,
       and the released part's east-shift run had no counterpart.
     - minor
     - Feed-point files for 25 um east and for 25 um east with 36 um north join the
       36 um north one, and all three run for information. The highest drop is 3.77% on
       ``VDD`` at 25 um east and 36 um north (the 1.5:1 part's worst alignment at its first
       closing run, 6.65%).
     - ``signoff run signoff/sbec_wide.toml -D bumps=worst``, ``-D bumps=east`` and
       ``-D bumps=east_north`` with ``--only power,ir``, in the run record
   * - DR-65
     - The grid script's comment gave ``VSS`` the wide north M6 straps for having fewer
       bumps, while the derivative gives them to ``VDD``, which has more. The reason
       written for ``VDD`` (48 um from the north edge to its nearest bump row) does not
       hold by itself, since M6 straps run east and west and the path north to south is
       on M7. No drop figure supported the choice.
     - minor
     - The choice is made from the drop map. The first layout built both ways gave
       1.76% on ``VDD`` and 1.57% on ``VSS`` with ``VDD`` wide, against 2.05% and 1.52%
       with the released widths, so ``VDD`` keeps the wide straps. The comments say so.
     - sign-off's static IR drop of ``sbec_wide``; the comparison in the run record
   * - DR-66
     - The views check of the derivative's first layout failed with ``FAIL group bs_ input
       clk: no sign-off figure``. Sign-off's timing table keeps each endpoint's worst path
       only, and at FF no worst hold path started at ``bs_tready``, so the hold of that
       group could not be compared with anything. On the 1.5:1 part the same group had a
       figure only because one of its paths happened to be an endpoint's worst.
     - moderate
     - Where sign-off's table times no port of a group, the check times the port in a
       flat session of its own on sign-off's database, parasitics and written constraints
       of the corner, and holds the view to that figure by the same 10 ps rule. Wherever
       both time a port, the flat figure must agree with sign-off's within 1 ps (0.55 ps
       at most on the derivative), and a port that neither times still fails.
     - ``make views-check`` at each level in ``make signoff``; a flat figure edited by
       15 ps fails it
   * - DR-67
     - ``rst_n`` falls with ``lv_ready`` high and a beat offered. After the 1st to 4th
       ``clk`` edges ``lv_ready`` reads 1, 1, 0, 0, so the beat is transferred at the third
       edge, where the synchronized reset clears the intake, and is lost. ``bs_tvalid``,
       ``qp_valid`` and ``rq_valid`` do the same, and a write whose access phase meets the
       third ``pclk`` edge with ``presetn`` low completes there and is lost, because each
       output came straight from a register that the reset clears only at that edge.
     - moderate
     - Each handshake output is gated with its domain's synchronized reset, a flop, so it
       is low from the second edge. The specification gives the edges on both sides of
       each reset.
     - ``reset_edge`` in the bench and in the extra bench of every sign-off configuration
   * - DR-68
     - The controller judged a slice's switch with the settings unit's record of earlier
       switches, which the unit updated a cycle after each judgement, and the unit counted
       every frame end as a switch. A set completed by a judgement one cycle after another
       slice's switch took effect without the row-time restart and gave the old ``MARK`` to
       the next quantizer (``SNAP_FULLNESS`` 944 against 1032, a quantizer of 26 against
       32), and a set captured in the judge cycle of a slice's last row switched that slice
       after the first row of its next frame.
     - moderate
     - The controller decides each switch once, at the judgement, and reports it from its
       judge register. The settings unit records that report, and the controller and the
       slice views take the switches from it in the same cycle.
     - ``switch_late`` and ``switch_capture`` in the bench and the extra bench
   * - DR-69
     - The grid stage's share check and the sign-off step's strap check widened each strap
       by the layer's ``SPACING`` of 0.032 um, but the kit's parallel run table asks
       0.072 um beside a shape wider than 0.033 um. Counted with it, the released grid took
       22.3% of the M6 and 20.2% of the M7 tracks on ``sbec``, and 20.9% and 20.1% on
       ``sbec_wide``, over the 20% share.
     - serious
     - Both checks read the spacing table at each strap's width and length, and stop on
       a layer without it. The grid has 11 straps of each net a pitch over the SRAM row
       on both outlines, and narrower straps where the drop allows (specification, "Power
       grid"). The static drop was run again at each level.
     - the grid stage's share check (CI and ``make signoff``), which stops on the release
       1.7 grid with ``straps take more than 20% of M6 and M7 tracks`` at both levels;
       the strap check and sign-off's static IR drop in ``make signoff``
   * - DR-70
     - When a set took effect at a judgement, the row timer restarted a cycle later, and a
       tick of the old row time in that cycle still drained with the old ``DRAIN``.
     - minor
     - The timer restarts in the judge cycle, and the cycle after takes the new
       ``ROW_TIME``, ``DRAIN`` and ``MARK``. The specification gives the cycles.
     - ``switch_late`` (one trial) and ``switch_capture`` at 1.0 ns
