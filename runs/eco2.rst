ECO 2: revision 0x04 on release 1.4, metal only
===============================================

Release 1.4 read ``ID[7:0]`` = 0x03 like release 1.3, because the testbench, fixed at
release 1.3's content, required 0x03 in every run. ECO 2 sets 0x04 on release 1.4's
routed database by metal alone, after the testbench was mended so that each build is
checked against its own revision (verification plan, "Release 1.4 with ECO 2: the
testbench mended"). The same change of the bench settled the case ``boundary_reencode``
(DR-38) and the ``SNAP_ERR_COUNT`` miss of short first rows, which was the bench's
(DR-37). Neither needed a change of the block, so the patch holds the revision alone.

Failing case before and after
-----------------------------

The mended bench of the 1.4 base (expected revision 0x03) against the RTL with
``eco/eco2_rtl.patch``, and the patched bench (``eco/eco2_tests.patch``, 0x04) against
the base RTL::

    BENCH FAIL cycle 79: first access after presetn: ID reads 5bec0304, expected 5bec0 with 2 to 4 engines and revision 03
    BENCH FAIL cycle 79: first access after presetn: ID reads 5bec0303, expected 5bec0 with 2 to 4 engines and revision 04

Each build passes its own bench: sign-off's gate-level runs of the ECO 2 netlist read
0x04 in every one of the 24 runs.

Netlist change
--------------

``make eco-layout ECO_NAME=eco2`` applies the patch to a copy under ``build/eco2/src``,
synthesizes it, and maps the difference onto the routed netlist. The map found only the
three revision bits::

    BIT g_bit[0]: 1 -> 0, 1 loads onto u_apb._0873_
    BIT g_bit[1]: 1 -> 0, 1 loads onto u_apb._0873_
    BIT g_bit[2]: 0 -> 1, 1 loads onto u_apb._0837_
    ECO MAP: 0 cells and 0 flops on free cells, 3 pin edits

Bits 0 and 2 swap their ties. Bit 1 then has no freed tie of its new level, and we tried
three ways to give it one:

===============================================  =========================================
bit 1's load onto                                result
===============================================  =========================================
the group tie of spare group 0_5 (the map's      equivalence passed; one spare
first form, a spare TIELOx1 10.2 um away)        ``TIELOx1`` taken, and the spare check
                                                 failed (``ties: spare_0_5_tie_lo reaches
                                                 u_apb._1656_ A, outside its group``)
bit 3's tie, which keeps its level               equivalence failed (``3 of 15169
                                                 registers' next states differ from the
                                                 synthesised netlist: u_apb.apb_prdata[0],
                                                 u_apb.apb_prdata[1], u_apb.apb_prdata[2]``)
bit 2's tie, which bit 0 now takes too           equivalence passed, no cell taken
===============================================  =========================================

The netlist of the second form is right (the revision bits read 0x04 through
``apb_prdata``), so we read the failure as the equivalence check pairing cells by name: bit
3's tie keeps its name in the patched netlist, and bit 2's does not. The map now shares a
tie that another moved bit freed before it takes a spare, and never the tie of a bit that
keeps its level.

Layout
------

The change reroutes three nets. ``scripts/eco_layers.py`` compares the routing of every
net of the two DEFs::

    NET u_apb._0837_: M1 M2 M3 VIA12 VIA23
    NET u_apb._0855_: M1 M2 M3 VIA12 VIA23
    NET u_apb._0873_: M1 M2 M3 M4 VIA12 VIA23 VIA34
    ECO LAYERS 3 nets differ; layers touched (nets): M1 3, M2 3, M3 3, M4 1, VIA12 3, VIA23 3, VIA34 1

``u_apb._0855_`` is bit 1's old tie, which now drives nothing. The configuration's
``[frozen]`` table holds M5 to M7 and V4 to V6 unchanged, and sign-off's ``frozen`` check
counts 0 changes there, 3 nets rerouted, and no cell added, removed, moved or resized. A
scratch copy of the table that also held M3 failed as it must (``fail layer/M3: 3
changes``). Every spare cell is left (``make check-spares`` on the ECO's DEF, the same 48
groups and 728 cells as the base).

Paths behind the change (``make eco-paths ECO_NAME=eco2``). A pin moved onto a tie starts
no path, so the stage times the registers that the edited cells feed:

===========  ======  =========================================  ==========
check        corner  endpoint                                   slack
===========  ======  =========================================  ==========
setup, pclk  SS      ``u_apb.apb_prdata[2]`` D                  +4666.8 ps
hold, pclk   SS      ``u_apb.apb_prdata[0]`` D                  +89.5 ps
setup, pclk  FF      ``u_apb.apb_prdata[2]`` D                  +5078.2 ps
hold, pclk   FF      ``u_apb.apb_prdata[0]`` D                  +40.4 ps
===========  ======  =========================================  ==========

The worst paths of the block are unchanged. ECO 2 against the 1.4 base, from the closing
run (below), which signed off both:

================================  ==================  ==================
figure                            1.4 base            ECO 2
================================  ==================  ==================
setup, func, SS / FF              +108.1 / +394.5 ps  +108.1 / +394.5 ps
hold, func, SS / FF               +33.8 / +10.7 ps    +33.8 / +10.7 ps
setup, shift, SS / FF             +244.0 / +763.7 ps  +244.0 / +763.7 ps
hold at the ports (FF)            +19.9 ps            +19.9 ps
port skew                         17.2 ps             17.2 ps
routed wire                       357,915.8 um        357,923.6 um
vias                              591,661             591,663
power on the workload (TT)        29.691 mW           29.691 mW
static drop VDD                   1.48%               1.48%
spare cells left                  728                 728
clk insertion / skew (SS)         264.4 / 41.9 ps     264.4 / 41.9 ps
views, setup SS / hold FF         +3.2 / +6.9 ps      +3.2 / +6.9 ps
cells at synthesis                51,575              97,610 (the patched
                                                      RTL on the spares'
                                                      masters)
================================  ==================  ==================

The views row gives the most optimistic port of the views read back against sign-off.
The ECO's synthesized netlist maps the whole patched RTL onto the spare cells' small
masters for the map, so sign-off's size check counts 97,610 cells for it, against the
limit's ceiling of 100,000. The placed design is the base's 61,785 cells.

Extra bench on the routed netlists
----------------------------------

With the mended bench the extra bench runs on the routed netlist in four states from X
(``make netlist-extra``). Its twenty runs and the bad netlist took 63 s on the base and
69 s on the ECO, four jobs at a time, against 42 min for fourteen runs in two states at
release 1.4, so they now run in every ``make signoff``. The base runs with the base bench
and the ECO with the patched one. The copy of the netlist with ``IRQ_STATUS`` bit 0 tied
fails as it must::

    BENCH FAIL cycle 119: irq_clear, before any event: IRQ_STATUS 0001, expected 0000

Runs
----

A first sign-off of the ECO layout, on the form that shared bit 3's tie, failed
``equiv`` as above, and every bench run on the ID check, because the test patch did not
exist yet. ``power`` and ``ir`` failed with it, since their workload is a bench run, and
so did ``goals`` (no bin rate) and ``record`` (no row yet).

A first closing run from a clean clone at commit 55edc71 failed the release's gate-level
runs after 27 min. The bench then required ``scan_out`` to read 0 in every run without
``+scan_stitched``, and sign-off's gate-level runs, which take the RTL runs' plusargs,
read the stitched netlist's chain ends::

    FAIL  gatesim      12 of 24 items passed, 852 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 97: scan_out fa6b before the chains are stitched, expected 0000
    SIGNOFF FAIL sbec (not signed off): 25 passed; failed: gatesim, power, ir

``power`` and ``ir`` failed with it, since their workload is a gate-level run. The bench
now asks for 0 only in runs that name the RTL (design review DR-44), and the run was
stopped before the ECO's part.

The closing run: ``make signoff ECO_NAME=eco2 SIGNOFF_ARGS=--record`` from a clean clone
with an empty ``build/`` at commit 647b029, 51 min 0 s (release part 1,529 s, ECO part
1,531 s)::

    SIGNOFF PASS sbec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbec_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project step passed on both layouts: sign-off, clock trees, SLVT share, straps, scan
shift, four-state reset, the extra bench on the netlist, views read back (worst optimistic
port +3.2 ps setup at SS and +6.9 ps hold at FF on both) and spare cells. The release
bars on the ECO layout, ``signoff run signoff/sbec_eco2.toml --release``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

* Scan capture patterns (DR-26).
* Random register values at the start of the netlist runs (only X).
