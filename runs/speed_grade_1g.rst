1 GHz speed grade
=================

Release 1.6 sells one layout in two bins, 800 MHz and 1 GHz. Before any change we timed
release 1.5's routed layout (the closing layout of commit 4e3531f) against the 1 GHz
constraints, to find where the block loses the 250 ps that the shorter clock takes away.
The port budgets stay the specification's in time (440 ps west, 625 ps east), so the
ports lose nothing, and every register-to-register path loses 250 ps.

Runs
----

* Sign-off timing: ``signoff run signoff/sbec_1g.toml --only timing`` on the 1.5 layout
  (own output folder). Setup at SS misses by 124.4 ps at 330 of 33,155 endpoints, 15.49 ns
  in all. Hold, FF setup, shift, slew, capacitance and the exceptions pass.
* The same layout at 800 MHz with the new grade-aware SDC: ``signoff run signoff/sbec.toml
  --only timing`` passes every item, as at the closing run.
* Path classes: ``flow/path_report.tcl`` with sign-off's SS parasitics and the 1 GHz SDC
  lists every failing setup endpoint with its worst path (345 endpoints, WNS -124.7 ps, TNS
  -16.46 ns; the flow's timer counts 15 more endpoints than sign-off's, all within 3 ps of
  zero), and ``scripts/path_classes.py`` groups them by start and end register.

::

    fail setup/func/SS: -0.12443 ns (at least 0), g_eng[0].u_eng.u_coder.sum_shift[0]$_DFFE_PP_/QN
      to g_eng[0].u_eng.u_coder.chunk_bits[10]$_DFFE_PP_/D; 330 of 33155 endpoints miss, by 15.49 ns in all

Path classes
------------

Stages count the cells on the worst path. Wire is the share of the worst path's logic delay
that lies in its wires (the wires' load is in the cell delays). Skew is what the worst
path pays because its launching clock pin is later than its capturing one. Every class has
its start and end in the same clock, ``clk``.

============================  ===============================  =========  ==========  ==========  ======  ========  =========  ========
class                         unit                             endpoints  worst (ps)  total (ps)  stages  wire (%)  skew (ps)  bin loop
============================  ===============================  =========  ==========  ==========  ======  ========  =========  ========
coder low window              engine coder                     51         -124.7      -3,390.1    24      0.3       47.6       no
binarizer level string        engine binarizer                 55         -114.7      -2,711.1    24      1.0       42.9       no
quantizer select and clamp    controller                       38         -113.8      -2,366.6    25      2.2       42.1       no
group former position         engine group former and store    32         -109.1      -1,277.6    31      0.4       45.2       no
bit output tail and stall     engine bit output, packer, FIFO  56         -104.6      -2,425.8    24      0.5       40.4       no
settings into the controller  settings crossing to controller  5          -103.0      -262.0      23      0.5       39.9       no
buffer fullness               controller                       51         -90.4       -2,787.4    32      1.1       36.8       no
forwarded state               engine coder                     28         -60.3       -730.7      17      0.6       39.6       yes
context read ahead            engine binarizer to coder        8          -52.8       -202.9      19      1.9       33.3       yes
controller SRAM read          controller                       4          -31.8       -92.9       17      0.5       41.7       no
intake FIFO                   intake                           5          -24.0       -71.4       19      1.0       30.8       no
store read to record decoder  engine store and decoder         2          -22.7       -42.4       14      0.6       43.3       no
row-end bytes                 engine coder to controller       5          -20.0       -79.1       17      1.8       46.0       no
state write                   engine coder to context file     3          -8.5        -10.3       15      1.2       36.7       yes
requantizer                   requantizer                      2          -2.7        -5.4        23      0.8       44.3       no
============================  ===============================  =========  ==========  ==========  ======  ========  =========  ========

The worst path of each class:

============================  ==================================  ==================================
class                         start                               end
============================  ==================================  ==================================
coder low window              ``u_coder.add_shift[0]``            ``u_coder.sum_term[18]``
binarizer level string        ``u_binarizer.index[2]``            ``u_binarizer.level_string[31]``
quantizer select and clamp    ``u_rc.hold_slice[0]``              ``u_rc.hold_cx[5]``
group former position         ``u_grouper.position[1]``           ``u_grouper.ahead[15]``
bit output tail and stall     ``u_bitout.repeat_left[4]``         ``u_bitout.tail[31]``
settings into the controller  ``u_cfg.active_raw[147]``           ``u_rc.ram_address[7]``
buffer fullness               ``u_rc.full[1]``                    ``u_rc.hold_full[18]``
forwarded state               ``u_coder.state[0]``                ``u_coder.lps_candidate[0][1]``
context read ahead            ``u_binarizer.item_context[1]``     ``u_coder.lps_candidate[3][2]``
controller SRAM read          ``u_rc.u_ram.read_data[13]``        ``u_rc.next_cx0[6]``
intake FIFO                   ``u_intake.fifo_words[8]``          ``u_intake.cmd_data[15]``
store read to record decoder  ``u_store.word_head``               ``u_recdec.record_magnitude[12]``
row-end bytes                 ``u_coder.row_bytes[16]``           ``u_rc.event_log[20]``
state write                   ``u_coder.state[0]``                ``u_ctx_file.context_state[26]``
requantizer                   ``u_rq.half``                       ``u_rq.word[14]``
============================  ==================================  ==================================

The ports do not fail. Their worst setup slack at 1 GHz on the same layout and
parasitics (``PORTS`` lines of the path report):

=========  ============  ============  ========================================
interface  inputs (ps)   outputs (ps)  worst input path
=========  ============  ============  ========================================
``lv_``    +108.0        +264.2        ``lv_valid`` to ``u_intake.in_beat``
``qp_``    +37.3         +272.5        ``qp_ready`` to the controller's clock gate
``rq_``    +64.5         +257.4        ``rq_ready`` to ``u_rq.rq_valid``
``bs_``    +8.1          +23.4         ``bs_tready`` to the merge's clock gate
=========  ============  ============  ========================================

What the table says
-------------------

* The misses are logic depth, not wire. Every class has 14 to 32 cells on its worst path
  and under 3% of its delay in wire, so placement alone cannot recover 100 ps.
* The bin loop is not the worst. Its range recurrence does not fail at all; its read-ahead
  and forwarding paths into ``lps_candidate`` miss by 53 to 60 ps, and the state write by 9.
* Every failing path pays 31 to 48 ps of clock skew, about the tree's 44 ps at SS. A tree
  with less skew helps every class by the same amount, but cannot close one alone.
* Seven classes miss by 90 ps or more, and each has a structural cause in the RTL: an
  adder behind a variable shift in the coder's low window, the binarizer's and group
  former's long select chains, the controller's select-and-clamp after the slice mux, the
  fullness recurrence with its clamp, and the bit output's tail update behind its stall.

The same classes on release 1.6
-------------------------------

The closing layout of release 1.6 (commit bf30692), timed the same way at 1.0 ns
(``flow/path_report.tcl`` with sign-off's SS parasitics of the closing run and every
endpoint under +250 ps): WNS +104.3 ps, TNS 0, no failing endpoint. Endpoints are those
under +250 ps, grouped by the unit of their end register.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under +250 ps
     - worst (ps)
     - stages
     - worst path
     - release 1.5 (ps)
   * - ``bs_tready`` input
     - 106
     - +104.3
     - 6
     - ``bs_tready`` to ``u_merge.bs_tvalid``
     - +8.1
   * - coder low window
     - 54
     - +119.9
     - 20
     - ``u_coder.low[1]`` to ``u_coder.upper_carry[0]``
     - -124.7
   * - controller SRAM address and timer
     - 14
     - +122.2
     - 22
     - ``u_rc.read_next[1]`` to ``u_rc.ram_address[7]``
     - -103.0
   * - quantizer select and clamp
     - 118
     - +123.9
     - 23
     - ``u_rc.tag_slice[3]`` to ``u_rc.hold_cx[5]``
     - -113.8
   * - bit output tail and stall
     - 149
     - +127.2
     - 22
     - ``u_bitout.count[3]`` to ``u_bitout.tail[31]``
     - -104.6
   * - ``qp_ready`` input
     - 37
     - +127.9
     - 7
     - ``qp_ready`` to the controller's clock gate
     - +37.3
   * - buffer fullness
     - 53
     - +130.1
     - 23
     - ``u_rc.full[9]`` to ``u_rc.hold_full[5]``
     - -90.4
   * - intake FIFO and order checks
     - 1,004
     - +130.8
     - 20
     - ``u_cfg.active_raw[136]`` to ``u_intake.order_error``
     - -24.0
   * - bin loop (all its paths)
     - 160
     - +161.7
     - 13
     - ``u_coder.lps_candidate[3][4]`` to ``u_coder.range_quarter[0]``
     - -60.3
   * - controller SRAM read
     - 29
     - +166.5
     - 17
     - ``u_rc.u_ram.read_data[46]`` to ``u_rc.next_cx1[14]``
     - -31.8
   * - group former, store and decoder
     - 65
     - +169.7
     - 13
     - ``u_grouper.position[1]`` to ``u_grouper.run_long``
     - -109.1
   * - row-end bytes
     - 7
     - +170.6
     - 15
     - ``u_coder.row_bytes[16]`` to ``u_rc.event_log[4]``
     - -20.0
   * - binarizer level string
     - 19
     - +179.8
     - 13
     - ``u_binarizer.level_magnitude[6]`` to ``u_binarizer.level_string[31]``
     - -114.7
   * - requantizer
     - 181
     - +191.4
     - 18
     - ``u_rq.half`` to ``u_rq.word[46]``
     - -2.7

The classes whose RTL changed (coder, bin loop, group former, binarizer) gained 220 to
290 ps; those left to repair (the controller, the bit output, the intake) gained 210 to
230 ps, from synthesis and repair at 1.0 ns and from SLVT cells (7.4% of cells, against
3.6% in release 1.5). Every class keeps at least +104 ps at 1.0 ns, the wire's share stays
under 4%, and the skew that a path pays is still 34 to 77 ps, the largest on the paths into
clock gates, whose clock pins are early.
