Trial placement at 1.25 ns
==========================

``make place`` on the trial netlist: floorplan at 56.0% (core 188.46 x 125.55 um),
power grid, scan swap, global placement, 16 chains stitched by location, detailed
placement, and timing at SS with placement parasitics and ideal clocks.

First run (commit ac8dad9)
--------------------------

::

    TIMING setup WNS -3329.6 ps TNS -6322.6 ps
    Startpoint: presetn (input port)   Endpoint: apb_pready (output port clocked by pclk)
       -3329.6   slack (VIOLATED)
    Startpoint: u_rc.hold_accept   Endpoint: u_rc.clamp_qp[2]
       -118.6   slack (VIOLATED)

Two causes:

* The raw resets were ANDed into the five handshake outputs so that no port was
  active from the first edge of a reset. That made a combinational path from
  ``presetn`` to ``apb_pready``, held to the crossing bound of 1.25 ns against a
  4.5 ns output budget. The requirement is that no port accepts a transfer while the
  logic behind it is in reset, and that logic is in reset from the synchronized reset
  on. The gates were removed; the specification and the bench now start the reset
  window at the first edge of the synchronized reset.
* The controller's select stage compared the new fullness with three thresholds, then
  added the step, then clipped, in series (about 1.27 ns). The four steps are now
  added and clipped beside the compares, and the stage ends in a 4:1 mux.

After the fix (commit e3c9293)
------------------------------

::

    TIMING setup WNS -49.8 ps TNS -995.7 ps
    TIMING hold WNS 16.7 ps
    Startpoint: u_rst_core.stage2   Endpoint: g_eng[2].u_eng.u_bitout.tail[21]   -49.8
    Startpoint: u_rc.hold_accept    Endpoint: u_rc.full[12]                      -30.0

======================  =======  ========
figure                  before   after
======================  =======  ========
setup WNS (ps)          -3,329.6 -49.8
setup TNS (ps)          -6,322.6 -995.7
hold WNS (ps)           19.8     16.7
cell area (um2)         14,618   14,639
======================  =======  ========

The worst path left is the synchronized core reset fanning out to the far engine;
the clock tree stage will give it a buffer tree, and a local reset register in each
engine column is the fix if it stays. Scan chains: 15 of 975 or 976 flops on
``clk`` and one of 471 on ``pclk``. Strap shares: M6 15.6%, M7 10.5% of tracks.
``signoff run --early`` on the placed DEF passes lock, placement (taps), sdc,
constrained and exceptions. The placed netlist is proved equivalent to the RTL with
``scan_en`` held at 0. Not run: clock tree, routing and everything after.
