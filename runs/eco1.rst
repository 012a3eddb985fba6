ECO 1: IRQ_STATUS cleared by a write of 1, on metal only
========================================================

The defect, found by reading the interface against the APB bank: ``IRQ_STATUS`` read the
synchronized core flag or'ed with the APB side's copy, and a write of 1 cleared only the
copy. With ``IRQ_ENABLE`` = 1 and one beat with a wrong ``beat`` index, ``IRQ_STATUS``
read 1, and after a write of 1 it still read 1 with ``apb_irq`` high until a ``SNAP``.

Revision 0x02 holds ``IRQ_STATUS`` on the APB side alone. The core collects its events
and sends them over as a set by a four-phase handshake (specification, "Interrupt
events"; interface, "Interrupt, revision 0x02"). The review of that change found eight
faults, DR-20 to DR-27, whose fixes went into the specification and the patch before the
layout work.

Failing case before and after
-----------------------------

The ECO's bench run ``irq_clear`` (verification plan, "ECO 1") on release 1.2's RTL::

    BENCH FAIL cycle 327: irq_clear, one order error: IRQ_STATUS 0001 in the access after a write of 0001, expected 0000
    BENCH FAIL cycle 327: irq_clear, one order error: apb_irq still high at the pclk edge after the write of 0001
    BENCH FAIL cycle 343: irq_clear: ID[7:0] reads 01, expected 02

On the patched RTL it passes in both simulators, and on the ECO's routed netlist
sign-off's gate simulation passes the twelve case runs.

Netlist change
--------------

``eco/eco1_rtl.patch`` changes ``sbec_cfg``, ``sbec_apb``, the top and the package (the
revision field to 0x02). Make applies it to a copy under ``build/eco1/src`` and
synthesizes the copy onto the spare cells' masters (INVx1, BUFx4, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AOI22x1, XOR2x1, the ties, a plain flop for the spare scan flop, and
the design's own clock gate), with no inferred clock gates.

``scripts/eco_map.py`` then compares the routed netlist with the resynthesized one by
simulating both over random and small-number words at every register's next state, every
output and every SRAM input. Each round rewires the loads of one differing point onto an
old net of the same value, or rebuilds the point's cone from the new netlist on free
cells. Round 0 found 23 differing points, 10 of them new registers; round 23 found none.
Besides the new logic:

* the two revision bits that change are set by swapping their loads between the bits'
  tie cells (bit 0 from 1 to 0, bit 1 from 0 to 1), so no tie cell is added;
* the flop ``u_apb.u_sync_flags.stage1[1]``, a synchronizer stage that revision 0x02 no
  longer reads, holds ``u_apb.irq_ack``. Freed flops are taken only on their own clock,
  and never as a synchronizer's first stage, which must feed only its second.

The new gates and flops take the nearest free spare of their master; the gates are then
moved and swapped among the spares of their master while the wire cost falls (half
perimeter plus its square over 20 um). A new load on an input port's net moves behind the
port's buffer, and a net that a cell below x1 drives to new loads more than 15 um away,
or that a spare gate drives over more than 45 um or to five loads, gets a spare BUFx4,
an XOR2 spare with its tied-low input (a buffer), or two inverting spares beside its
driver.

Spares used
-----------

The change took 107 spare cells and one freed flop in 13 groups of the north-west
(columns 0 to 3, rows 2 to 5 of the tiles), and added, removed, moved and resized no
cell. From the closing run's map report:

=============  =====  =================================================================
master         used   what
=============  =====  =================================================================
INVx1          26     new gates
NAND2x1        18     new gates
NOR2x1         17     new gates
AOI22x1        11     new gates
OAI21x1        7      new gates
AOI21x1        4      new gates
TIELOx1        1      a new constant input
BUFx4          10     buffers of long nets
XOR2x1         4      buffers (the other input on the group's tie-low net)
SDFHx1         10     new flops: ``u_cfg.irq_req`` (spare_1_4_sdfh_1), ``irq_data[3:0]``
                      (spare_0_5_sdfh_0/1, spare_1_5_sdfh_0/1), the acknowledge
                      synchronizer (spare_3_5_sdfh_0/1), the request synchronizer
                      (spare_1_5_sdfh_2/3, ``pclk``)
freed SDFHx1   1      ``u_apb.irq_ack`` on ``u_apb.u_sync_flags.stage1[1]``
=============  =====  =================================================================

A new gate stands a median 26 um and at most 67.8 um from the centre of the pins it
connects, and a new flop at most 21.9 um (``u_cfg.irq_req``). The 84 new gates are more
than the change's logic needs: the map copies each differing point's cone from a netlist
synthesized onto five small masters, and does not share terms between cones. The four
north-west groups beside the APB bank have no INVx1, NAND2x1 or BUFx4 left.

``runs/eco1_cells.tsv`` lists every cell taken, its master, what it holds and its
distance (for a new gate or flop, from the centre of the pins it connects; for a
buffer, from the driver). It is generated by ``scripts/eco_spares_table.py`` from the
map report.

Layout
------

``flow/eco.tcl`` reads release 1.2's routed database, starts an incremental global
route, applies the edits by instance and pin (lifting ``dont_touch`` from the spare
cells and tie nets that the change takes), destroys the wires of every touched net,
ends the incremental route, and routes detail. It fails if the cell count changes, and
writes the database, DEF, netlist and parasitics; the GDS is streamed again from the
DEF.

The closing run's ECO touched 183 nets (the map's edits, 311 pin edits); sign-off counts
187 nets rerouted, the other four being neighbours that the router moved. Cells, places, base layers, ports, pins, pin order, outline and the clock
tree's cells and sinks are unchanged against release 1.2 (sign-off ``frozen``, 7 of 7,
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` all 0). The
routed wire grew from 358,433 to 362,920 um (+1.3%) and the workload power from 45.12 to
45.14 mW (clock power 4.68 to 4.69 mW).

Worst paths through the cells that the change took (``make eco1-paths``, on the closing
run's ECO layout, layout tool's timer with per-corner parasitics):

===========  ======  ==========================================================  ========
check        corner  endpoint                                                    slack
===========  ======  ==========================================================  ========
setup, clk   SS      ``u_cfg.core_flags[1]`` D                                   +400.0 ps
setup, pclk  SS      ``u_apb.apb_prdata[3]`` D                                   +4489.5 ps
crossing     SS      ``spare_1_5_sdfh_2`` D (request synchronizer, 1.25 ns max)  +813.1 ps
hold, clk    FF      ``spare_1_4_sdfh_1`` SI (scan path)                         +18.1 ps
hold, pclk   FF      ``u_apb.u_sync_flags.stage1[1]`` SI (scan path)             +18.6 ps
===========  ======  ==========================================================  ========

The worst setup and hold of the whole ECO layout are release 1.2's own paths
(sign-off: +68.3 ps setup at SS, +12.1 ps hold at FF).

How it got there
----------------

* The first route, with the gates on the nearest free spare taken one by one, strung a
  six-gate cone over four groups up to 60 um apart and missed setup by 31.7 ps at SS
  (``u_cfg.u_sync_apb_alive.stage2`` to ``u_cfg.core_flags[1]``, 150 to 200 ps a
  gate). Moving and swapping the gates among their spares cut the wire cost by 9,988
  units in three rounds, and the worst setup path of the layout went back to the
  release's own (+59.2 ps in the layout tool, no ECO cell on it).
* The first sign-off failed the slew limit at 29 pins (0.78 ns against 0.32 ns at SS):
  four INVxp33 gates of the APB address decode drove new loads 40 to 60 um away, and a
  spare OAI21x1 drove nine loads. It also failed the port-buffer rule on six ports whose
  nets the change loaded directly. Both led to the buffer step above. The BUFx4 spares
  of the four north-west groups were all taken, so two of the decode nets use XOR2
  spares as buffers.
* The ``[frozen]`` table first listed M1 to M7 as unchanged layers, which a rerouted net
  must break. It now keeps the base layers, which holds the change to metal and vias.
* The equivalence checker left the edited netlist undecided after 900 s (no relation
  found between the registers), both against the resynthesized netlist and against the
  patched RTL, while it proves release 1.2's final netlist against its RTL. The proof of
  the change is therefore sign-off's ``equiv`` (final netlist against the resynthesized
  one) and ``rtl`` checks, which passed.
* The testbench takes at most twelve runs, so ``irq_clear`` is a bench of its own in
  ``signoff/sbec_eco1.toml``; CI runs it in the simulator, and checks that release
  1.2's RTL fails it at the failing case.

Closing run
-----------

The closing run at commit 1bf090f (run record "Closing runs, release 1.2 and ECO 1")
signed off ECO 1's layout with the same limits, and every project check passed on it::

    PASS  frozen       7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS sbec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS clock_trees, vt_share, straps, scan_sim, reset_sim, views_check

Its ``--release`` run on that layout::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first attempt, at commit 88bbd98, signed the ECO layout off too, but two of the
project's checks failed on it:

* ``scan_sim``: the map had put an XOR2 spare as a buffer between a spare flop and the
  hold buffer that leads to the next flop's scan input, and the chain tracer, which
  follows buffers only, stopped there (``SCAN FAULT ...: SI comes from
  spare_3_5_xor2_0.Y, not a scan flop``). The map now leaves a spare flop's hold and
  scan buffers on its chain (commit b9135c0); the cells taken are the same.
* ``views_check``: the views read ``apb_paddr[9]`` 13.5 ps better than sign-off in
  setup at SS (4,508.6 against 4,495.1 ps of slack), over the 10 ps tolerance. The
  change put that port's path through five spare gates, so it has more wire than it had
  in 1.2, where it read +7.4 ps. Timed in the layout tool on the ECO layout after the
  scan fix (the same cells; sign-off 4,499.7 ps there), once with the views' parasitics
  and once with sign-off's, the path read 4,512.3 and 4,502.3 ps: every net on it had 1
  to 4% less capacitance in the views' extraction (the net that ``u_apb._1641_`` drives:
  16.96 against 17.16 fF). Both extract in OpenRCX with the same
  rules and cut resistances; the views read the technology LEF cut at M7, and sign-off
  the kit's whole one. Extracted on the whole stack, the views' parasitics gave 4,502.3
  ps, the same as sign-off's, and the views now extract so (commit 1bf090f).
* A rerun of the views check in the working tree first failed at ``apb_pwdata[3]``
  (+14.8 ps). That was a stale build, not the layout: the ECO's sign-off keeps its DEF's
  date out of make's view, so the views and the GDS had not been built again after the
  map fix. The GDS and the views now follow a stamp of the final layout's content.
  The 3.4 against 5.1 fF on ``apb_pwdata[3]``'s buffer net that the first version of this
  record gave came from that stale comparison, and was wrong.

Not checked
-----------

* Scan capture patterns were not made again (DR-26); only the chains' shift was
  simulated on the ECO layout.
* Near-coincident clock edges and missed synchronizer edges were not simulated
  (verification plan, "ECO 1").
* DRC ran on sign-off's sample of the die's windows, as its rule is.
