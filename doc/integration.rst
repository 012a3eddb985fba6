Integration notes
=================

``sbec`` is a flat hard block with one ``clk`` and one ``pclk`` domain, seven
``fakeram_256x64`` macros along its south edge and all signal and supply shapes on
M1 to M7. These notes give what the encoder core's integration needs beyond the
port list of "Storksbill-EC interface".

Outline and pins
----------------

The outline is a 1.5:1 landscape rectangle, sized from the trial netlist at 56%
utilization and fixed at RTL freeze. The figures of the current run are in the README.

* West edge, M4: ``lv_``, ``qp_`` and ``rq_``, ordered by bus bit. Reconstruction sits
  next to this edge, which its 440 ps budgets assume.
* East edge, M4: ``bs_``. The stream DMA sits across the core, with 625 ps budgets.
* North edge, M5: ``apb_`` to the west, ``clk``, ``rst_n``, ``pclk`` and ``presetn``
  near the middle, ``scan_`` to the east.
* South edge: no pins. The SRAM row lies flush with the core's south edge.

Every port budget counts from the mean clock arrival at the block's registers, so
the core's clock tree must deliver ``clk`` to the block's pin with the latency that the
block's timing views give.

Clocks and resets
-----------------

* ``clk``: 1.25 ns. ``pclk``: 10 ns, asynchronous to ``clk``. No phase relation is
  assumed.
* ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``presetn`` for at least 4
  ``pclk`` cycles. Both may be asserted and released asynchronously; each passes a
  2-flop synchronizer inside the block.
* The resets are independent. After ``rst_n`` alone the block fetches the committed
  settings itself and sends the first quantizer of every active slice on ``qp_``;
  reconstruction must wait for it before sending the first row.

Programming sequence
--------------------

#. Write the settings registers, then ``CTRL.COMMIT``.
#. Poll ``STATUS.BUSY`` until it is low before the next commit; a commit while it is
   high is refused with ``apb_pslverr``.
#. Settings take effect for each slice at its own frame boundary. A change of
   ``ROWS``, ``BEATS`` or ``SLICES`` discards the rate-control history, so the first
   frames after it are coded at the slice quantizers.
#. Write ``CTRL.SNAP`` and poll ``STATUS.SNAP_BUSY`` to read the counters.

Power and bump alignment
------------------------

The supply nets are ``VDD`` and ``VSS``. The grid has M1 rails, M5 straps, M6
horizontal and M7 vertical straps (each under 20% of its layer's tracks), and feed
points on M7.

The hand-off sheet does not give the chip's bump pitch. We assume 50 um for each
rail, with the ``VSS`` array offset from the ``VDD`` array by half a pitch in both
axes. The static drop then depends on where the bumps fall against the SRAM row, so
the block's origin is fixed against the bump grid: the chip's ``VDD`` bumps must fall
at block coordinates (15 + 50 *i*, 12 + 50 *j*) um and its ``VSS`` bumps at
(40 + 50 *i*, 37 + 50 *j*) um. The first rows of both rails (*y* = 12 and 37 um) then
lie over the SRAM row, which spans *y* = 2.2 to 44.2 um. Sign-off feeds the grid at
these points; the drop at the worst alignment is reported in runs/ for information.
The block's drop and the chip's share one 3% budget, so the chip must hold its own
drop to what remains.

The M6 and M7 strap pitches divide the bump pitch, and a strap of each net runs
through every row and column of that net's bumps, so the current of a bump spreads
in four directions from its feed point. A change of the bump grid therefore needs
the grid settings (``PDN_BUMP_PITCH``, ``PDN_VDD_BUMP`` and ``PDN_VSS_BUMP``) and
the feed points in signoff/ to follow it.

SRAMs
-----

The kit gives the SRAMs a typical timing view only. Sign-off derates them by 10%,
and every figure that rests on them (timing through the macros, their power at 3 mW
each) is an estimate.

Scan
----

Every flop is on one of 16 chains (``scan_in[i]`` to ``scan_out[i]``), 15 on ``clk``
and 1 on ``pclk``. Shift runs with ``scan_en`` high and both clocks at 10 ns. The
scan flops have only an inverted output, so each chain inverts at every flop; a
pattern shifted through a chain of *n* flops comes out inverted when *n* is odd.
