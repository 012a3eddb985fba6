First full pass to GDS and sign-off
===================================

``make views`` took the trial netlist through clock trees, routing, fill, GDS and the
hand-off views, and ``signoff run signoff/sbec.toml`` ran every check in both modes at
SS, TT and FF. Three runs decided something.

Run 1 (commit 40f81d5)
----------------------

Flow figures: clk insertion 254-276 ps with 22 ps of tree skew, pclk 128-136 ps;
5,687 cells added by port buffers, trees and repair; SLVT 1.9% of cells; global route
722 tracks over on 177 edges at the first routes and 0 after; 0 router markers;
346,482 um of wire. Sign-off::

    SIGNOFF FAIL: structure, crossings, ir, drc, record; mutants open
    drc rule/V1.S.3: 72 markers, stock blocks have none
    ir drop/VDD 3.6553 %, drop/VSS 5.0964 % (at most 3)

* V1.S.3: V1 cuts closer than 30 nm corner to corner, beside the grid's via stacks and
  inside flop and clock-gate layouts that the cell LEFs leave out. Routing now keeps
  clear of the stacks and 753 cells are moved off them; DRC then passed.
* structure: 41 reserved or unused input bits, now listed with the specification's
  reason. crossings: a shift-mode entry for the resets matched nothing and went.
* Clock slew and SRAM clocks: each SRAM got its own leaf of the register tree.

Run 2 (commit 570678e, after the reset fix)
-------------------------------------------

The project's four-state reset simulation of the final netlist failed with both resets
at their minimum lengths (``lv_ready=x qp_valid=x``): the core took the APB side's
uninitialized request and committed copy as its first set (DR-17). The core now takes
requests only while ``presetn``, synchronized into ``clk``, is high. Sign-off::

    SIGNOFF OPEN sbec (not signed off): 26 passed; open: mutants, ir
    setup_slack_ns=0.079578 hold_slack_ns=0.011994 power_mw=44.83
    ir drop/VDD 3.66 %, drop/VSS 5.10 %

Run 3 (power grid on the bump lattice)
--------------------------------------

Each bump fed a single point on one M7 strap, M6 straps of a net stood 3.24 um apart
with the bump row between them, and current from the SRAM row had to spread sideways
on 0.288 um M6. With M6 resistance set to zero in a re-run of the drop solver, VSS fell
from 5.10% to 1.88%, so M6 and the first segment at each feed point dominated. The
grid now takes its M6 and M7 pitches from the bump pitch, so a strap of each net runs
through every bump row and column of its net and every feed point is a strap crossing;
M6 over the SRAM row is 0.544 um at 3.33 um a net and the SRAMs' local M5 straps are
0.408 um at 1.08 um.

=========================  ==============  ==============
figure                     before          after
=========================  ==============  ==============
drop VDD, aligned bumps    3.66%           2.34%
drop VSS, aligned bumps    5.10%           2.78%
drop VDD / VSS, worst      7.27% / 4.50%   6.67% / 3.21%
M6 / M7 track share        15.8% / 11.0%   19.6% / 17.9%
global route overflow      0               0
=========================  ==============  ==============

The block takes 2.78% of the 3% budget that it shares with the chip, so the chip's own
drop must stay under about 0.2% where the SRAM row sits. The worst alignment (bumps
36 um north) is for information and over 3%; the integration notes fix the origin.
The worst-alignment figures come from the grid's trial run; the aligned figures are
those of the full sign-off run with the new grid::

    PASS  ir  2 of 2 items passed
      drop/VDD 2.3381 % (at most 3), 16.4 mV at g_eng[1].u_eng.u_store.u_ram_hi.u_macro
      drop/VSS 2.7911 % (at most 3), 19.5 mV at u_rc.u_ram.u_macro
    SIGNOFF OPEN sbec (not signed off): 27 passed; open: mutants

Setup slack +92.8 ps at SS and hold +10.8 ps at FF after the grid change, 0 DRC markers,
LVS clean. Still open: mutants, 25 of 30 caught over all modules against 26 needed
(survivors and reasons in signoff/pending). Not checked: the drop at the worst
alignment with the full flow (only the trial run), and the DRC deck on every window
(sign-off samples 36 windows or a fifth of the die).
