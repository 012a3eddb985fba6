Runs
====

One row a run that decided something; the record of each is in this folder. Slack is
at SS (0.63 V, 100 C) with 40 ps setup uncertainty and 5% derates, ideal clocks and
placement parasitics until the clock tree exists.

RTL freeze: commit 570678e, after the first full pass. The core outline is fixed at
188.838 x 125.820 um; later RTL changes need a reason from a report, a review or a
failing test. The die became 1.5:1 (195.210 x 130.140 um) at commit 4728059. For release
1.1 the SRAM row moved under the engines (commits d2b99c0 and 7d04e85); the RTL did not
change. Release 1.3 lifts the freeze for revision 0x03 (ECO 1 folded in, the snapshot and
event handshakes on the APB reset) with the same outline. Release 1.4 lifts it again for
the DR-31 fix, the SRAM clock gates and the fixes of DR-35 and DR-36, with the same outline.
Release 1.5 lifts it for the unused context flops, the assertions' first reset and
revision 0x05, and places the engines by regions, with the same outline. Release 1.6 lifts
it for the 1 GHz grade's RTL changes and revision 0x06, with the same outline. From
release 1.6 the layout is built at 1.0 ns; slack of a run of 1.6 is at 1.0 ns unless
the row says 800 MHz. Release 1.7 adds the 2:1 derivative ``sbec_wide`` of the same RTL,
built and signed off at 800 MHz (1.25 ns) in a 225.18 x 112.59 um die, whose rows give
its slack at 1.25 ns. Release 1.8 lifts the freeze for revision 0x07 (the ports in reset,
the settings switch and the row timer) and lays every level out again on a new grid, with
the same outlines.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2, cells)
   * - `trial synthesis <trial_synthesis.rst>`_
     - ac8dad9
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,339 (50,523 cells)
   * - `first placement <trial_placement.rst>`_
     - ac8dad9
     - placement with scan
     - -3,329.6 / -6,322.6
     - 19.8
     - not routed
     - not routed
     - 14,618 (62% of the core)
   * - `placement after select fix <trial_placement.rst>`_
     - e3c9293
     - placement with scan
     - -49.8 / -995.7
     - 16.7
     - not routed
     - not routed
     - 14,639 (62% of the core)
   * - `full pass 1 <first_full_pass.rst>`_
     - 40f81d5
     - sign-off, GDS
     - +76.9 / 0 (SS, extracted)
     - 11.2 (FF)
     - 0
     - 72 (V1.S.3), then 0
     - 10,060 (63.5% of the core)
   * - `full pass 2, reset fix <first_full_pass.rst>`_
     - 570678e
     - sign-off, GDS
     - +79.6 / 0
     - 12.0 (FF)
     - 0
     - 0
     - 9,962
   * - `full pass 3, grid on the bump lattice <first_full_pass.rst>`_
     - 8985a4d
     - sign-off, GDS
     - +92.8 / 0
     - 10.8 (FF)
     - 0
     - 0
     - 9,973 (63.0% of the core); drop VDD 2.34%, VSS 2.79%
   * - `1.5:1 die <closure.rst>`_
     - 4728059
     - sign-off, GDS
     - +157.1 / 0
     - 4.6 (FF)
     - 0
     - 0
     - 10,017 (63.2% of the core); die 195.210 x 130.140 um; mutants 25 of 30
   * - `engine column fences <unit_placement.rst>`_
     - 4728059 and a trial fence script, not kept
     - clock tree, stopped (DPL-0033)
     - -14.0 / -221.6 (placement)
     - 7.3 (placement)
     - not routed
     - not routed
     - wire +19% at placement
   * - `closing run <closure.rst>`_
     - 306e986
     - sign-off, GDS, views; SIGNOFF PASS
     - +157.1 / 0
     - 4.6 (FF)
     - 0
     - 0
     - 10,017 (63.2% of the core); mutants 26 of 30
   * - `macro arrangements A, B, C <macro_placement.rst>`_
     - d2b99c0 with the arrangement's settings
     - placement with scan
     - -46.5 / -176.4 (A), -29.7 / -389.6 (B), -46.8 / -1,128.6 (C)
     - 15.3, 14.5, 15.9
     - 0 (global route of the placed database)
     - not routed
     - pin half-perimeter 296,808, 297,292, 298,403 um
   * - `face-to-face row B, trial sign-off <macro_placement.rst>`_
     - 6881d34
     - sign-off, GDS, views; all but record passed
     - +99.6 / 0
     - 12.0 (FF); ports 15.1
     - 0
     - 0
     - 10,037; wire 346,669 um; drop VSS 2.91%
   * - `controller's SRAM at the bump column, D and E <macro_placement.rst>`_
     - 6881d34 and the working tree of 7d04e85
     - routed; sign-off power and drop only
     - -83.6 / -3,929 and -30.0 / -408.0 (placement)
     - 15.6, 15.4 (placement)
     - 0
     - 0
     - wire 348,326 and 344,436 um; drop 2.30% and 2.29%
   * - `closing run 1.1, first attempt <closure_1_1.rst>`_
     - 7d04e85
     - sign-off, GDS, views; views check failed (+12.0 ps)
     - +70.1 / 0
     - 10.5 (FF); ports 15.5
     - 0
     - 0
     - 9,995 (63.2% of the core)
   * - `closing run 1.1 <closure_1_1.rst>`_
     - 18d2bf3
     - sign-off, GDS, views; SIGNOFF PASS, every project check passed
     - +70.1 / 0
     - 10.5 (FF); ports 15.5
     - 0
     - 0
     - 9,995 (63.2% of the core); wire 344,436 um; drop 2.29% / 1.75%
   * - `release 1.2 spares and placement <release_1_2.rst>`_
     - 9697597
     - placement to views; engines held over their pairs, spares placed
     - +59.2 / 0 (routed, layout tool)
     - 12.5 (FF)
     - 0
     - 0
     - 61,902 cells with 728 spares
   * - `ECO 1, first attempt <eco1.rst>`_
     - 88bbd98
     - ECO layout on 1.2; sign-off PASS; scan shift and views read-back failed
     - +68.3 / 0
     - 12.1 (FF)
     - 0
     - 0
     - no cell added; 107 spares and 1 freed flop; 193 nets rerouted
   * - `ECO 1 <eco1.rst>`_
     - 1bf090f
     - ECO layout on 1.2; sign-off PASS, every project check passed
     - +68.3 / 0
     - 12.1 (FF)
     - 0
     - 0
     - no cell added; 107 spares and 1 freed flop; 187 nets rerouted; wire 362,920 um
   * - `closing runs 1.2 and ECO 1, first attempt <closure_1_2.rst>`_
     - 88bbd98
     - sign-off, GDS, views for both; release 1.2 SIGNOFF PASS, every project check passed
     - +68.3 / 0
     - 12.1 (FF); ports 15.7
     - 0
     - 0
     - 10,157 (63.9% of the core); wire 358,433 um; drop 2.30% / 1.83%
   * - `closing runs 1.2 and ECO 1 <closure_1_2.rst>`_
     - 1bf090f
     - sign-off, GDS, views for both; SIGNOFF PASS for both, every project check passed on both
     - +68.3 / 0
     - 12.1 (FF); ports 15.7
     - 0
     - 0
     - 10,157 (63.9% of the core); wire 358,433 um (ECO 362,920 um); drop 2.30% / 1.83%
   * - `DR-20 reset race <dr20_reset.rst>`_
     - 8cc3457
     - simulation, revisions 0x02 and 0x03
     - n/a
     - n/a
     - n/a
     - n/a
     - 0x02 loses 45 sets at ``rst_n`` of 8 to 10 cycles; 0x03 none in 6,144 cases
   * - `release 1.3, first attempt <release_1_3.rst>`_
     - 10c7024
     - sign-off, GDS, views; SIGNOFF FAIL on gatesim (the bench's reset follower at random start values)
     - +130.7 / 0
     - 12.5 (FF)
     - 0
     - 0
     - 10,121 (63.7%); every other check passed
   * - `release 1.3 closing run <release_1_3.rst>`_
     - 706386d
     - sign-off, GDS, views; SIGNOFF PASS, every project check passed
     - +130.7 / 0
     - 12.5 (FF); ports 15.3
     - 0
     - 0
     - 10,121 (63.7% of the core); wire 355,524 um; drop 2.30% / 1.85%
   * - `release 1.4, first layout <release_1_4.rst>`_
     - uncommitted (31d268a and 5767da7 with the assertion's first form and ICGx1 gates)
     - sign-off, GDS, views; SIGNOFF FAIL on bench and coverage (assertion on a ready) and electrical (SRAM gate slew 0.384 ns)
     - +86.3 / 0
     - 10.5 (FF)
     - 0
     - 0
     - 10,179; power 30.45 mW
   * - `release 1.4 closing run <release_1_4.rst>`_
     - 56c8273
     - sign-off, GDS, views; SIGNOFF PASS, every project check passed
     - +108.1 / 0
     - 10.7 (FF); ports 19.9
     - 0
     - 0
     - 10,154 (63.8% of the core); wire 357,916 um; drop 1.48% / 1.41%; power 29.69 mW
   * - `ECO 2, first closing attempt <eco2.rst>`_
     - 55edc71
     - sign-off of release 1.4; gate-level runs failed on the bench's ``scan_out`` check of
       the stitched netlist; stopped before the ECO
     - +108.1 / 0
     - 10.7 (FF)
     - 0
     - 0
     - 10,154 (63.8% of the core)
   * - `ECO 2 closing run <eco2.rst>`_
     - 647b029
     - release 1.4 and ECO 2 (revision 0x04, metal only): sign-off, GDS, views; SIGNOFF PASS
       on both, every project check passed on both
     - +108.1 / 0
     - 10.7 (FF); ports 19.9
     - 0
     - 0
     - 10,154 (63.8% of the core); ECO wire 357,924 um, 3 nets rerouted on M1 to M4, no
       cell changed; power 29.69 mW
   * - `release 1.5, placement E (controller pocket) <release_1_5.rst>`_
     - uncommitted, release 1.4's netlist
     - route (flow's own reports)
     - +74.5 / 0 (flow)
     - 12.2 (FF, flow)
     - none at route
     - 0
     - wire 396,765 um
   * - `release 1.5, placement F (columns, density 0.62) <release_1_5.rst>`_
     - uncommitted, release 1.4's netlist
     - route (flow's own reports)
     - +77.9 / 0 (flow)
     - 10.6 (FF, flow)
     - none at route
     - 0
     - wire 363,335 um
   * - `release 1.5, placement I (columns, density 0.80) <release_1_5.rst>`_
     - ad8f198 settings on release 1.4's netlist
     - GDS; sign-off timing and layout groups only
     - +118.7 / 0
     - 12.6 (FF)
     - 1 track at placement, none at route
     - 0
     - 10,089 (63.6% of the core); wire 342,446 um; drop 1.58%; power 29.34 mW
   * - `release 1.5 closing run <release_1_5.rst>`_
     - 4e3531f
     - sign-off, GDS, views; SIGNOFF PASS, every project check passed
     - +125.6 / 0
     - 11.2 (FF); ports 19.9
     - 2 tracks at placement, none at route
     - 0
     - 10,028 (63.3% of the core); wire 340,526 um; drop 1.41% / 1.42%; power 29.83 mW
   * - `1 GHz diagnosis of release 1.5 <speed_grade_1g.rst>`_
     - 732055b layout (4e3531f)
     - sign-off timing only, 1 GHz constraints on release 1.5's closing layout
     - -124.4 / -15,490 (330 endpoints)
     - 35.0 (SS), 11.2 (FF)
     - n/a
     - n/a
     - release 1.5's layout
   * - `P0: release 1.5's RTL built at 1 GHz <release_1_6.rst>`_
     - 1a19ab4
     - GDS; sign-off timing of both grades
     - +95.5 / 0 (800 MHz: +283.0)
     - 11.6 (FF)
     - none at route
     - 0
     - 61,260 cells, SLVT 7.0%
   * - `I1: every unit's change <release_1_6.rst>`_
     - 8c325b9
     - sign-off of both grades; three project checks failed (DR-50, DR-51)
     - +63.3 / 0 (800 MHz: +299.7)
     - 11.2 (FF)
     - none at route
     - 0
     - 70,337 cells, SLVT 9.1%
   * - `I2: byte cut taken back, SRAM gates one buffer up <release_1_6.rst>`_
     - 11551d2
     - SIGNOFF PASS sbec with every project check; starting utilization 57.74% failed CI's floorplan check
     - +303.5 at 800 MHz
     - 10.5 (FF)
     - none at route
     - 0
     - 66,687 cells, wire 338,152 um
   * - `F0: west units taken back <release_1_6.rst>`_
     - bf30692
     - SIGNOFF PASS sbec with every project check, SIGNOFF OPEN sbec_1g; port hold +6.1 ps at scan_in[0] (DR-53)
     - +110.1 / 0 (800 MHz: +285.9)
     - 6.1 (FF)
     - none at route
     - 0
     - 63,645 cells, 56.64% at the floorplan
   * - `release 1.6 closing run <release_1_6.rst>`_
     - 17b330b
     - sign-off, GDS, views of both grades; SIGNOFF PASS sbec and every project check, SIGNOFF OPEN sbec_1g on the two rows of tb/pending
     - +31.6 / 0 (800 MHz: +222.5)
     - 12.0 (FF); ports 40.4
     - none at route
     - 0
     - 64,460 cells (65.2% placed); wire 335,340 um; drop 1.42% / 1.39% (800), 1.77% / 1.73% (1 GHz); power 30.03 / 37.22 mW
   * - `release 1.6, both grades <release_1_6.rst>`_
     - f921826
     - sign-off, GDS, views of both grades; SIGNOFF PASS sbec and sbec_1g and every project check; the testbench's crossing runs at each clock ratio, mutant 102 caught
     - +31.6 / 0 (800 MHz: +222.5)
     - 12.0 (FF); ports 40.4
     - none at route
     - 0
     - same layout as 17b330b; coverage 98.7% / 98.1% and mutants 28 of 30, 19 of 20 at both grades
   * - `derivative A0 <release_1_7.rst>`_
     - e40592d
     - ``sbec_wide``: first 2:1 layout to GDS and views, sign-off; SIGNOFF FAIL on ``record`` alone (no row yet), spare and views checks failed (DR-62, DR-66)
     - +146.3 / 0
     - 11.4 (FF)
     - none at route
     - 0
     - 62,100 cells (63.9% placed); wire 366,680 um; drop 1.76% / 1.57%; power 30.03 mW
   * - `derivative A0v <release_1_7.rst>`_
     - e40592d
     - ``sbec_wide`` with the released north strap widths, to GDS, sign-off's power and ir only
     - not run
     - not run
     - none at route
     - not run
     - drop 2.05% / 1.52%, so ``VDD`` keeps the wide north straps (DR-65)
   * - `derivative A1 <release_1_7.rst>`_
     - 20c79d6
     - ``sbec_wide`` with the APB pins over the west strip; sign-off passed but ``record``, every project check passed
     - +99.8 / 0
     - 12.1 (FF)
     - none at route
     - 0
     - 62,100 cells (63.9% placed); wire 363,019 um; drop 1.71% / 1.57%; power 30.17 mW; drop at other alignments up to 3.77% (information)
   * - `release 1.7, three levels <release_1_7.rst>`_
     - 8b29f55
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone: SIGNOFF PASS sbec, sbec_1g and sbec_wide, every project check at each level
     - ``sbec_wide`` +99.8 / 0; ``sbec`` as at f921826
     - 12.1 (FF); ports 45.7
     - none at route
     - 0
     - ``sbec_wide`` as A1; ``sbec`` and ``sbec_1g`` unchanged
   * - `release 1.8, released grid recounted <release_1_8.rst>`_
     - c27bd0e
     - grid stage with the spacing table on the release 1.7 grid: stops at both levels
     - not run
     - not run
     - not run
     - not run
     - ``sbec`` M6 22.3%, M7 20.2%; ``sbec_wide`` M6 20.9%, M7 20.1%
   * - `release 1.8, first mended layout <release_1_8.rst>`_
     - 57a15cf
     - ``sbec`` with revision 0x07's port gates and switch, release 1.7 grid, to fill; sign-off slack at 1 GHz
     - +24.2 / 0 (1 GHz)
     - 10.8 (FF)
     - none at route
     - 0
     - gated ports keep +167.6 to +265.3 ps at 1 GHz
   * - `release 1.8, three levels <release_1_8.rst>`_
     - db98c7b
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone: SIGNOFF PASS sbec, sbec_1g and sbec_wide, every project check at each level
     - ``sbec`` +201.2 / 0, at 1 GHz +13.1 / 0; ``sbec_wide`` +81.1 / 0
     - 11.7 (FF), ``sbec_wide`` 11.3; ports 43.7 and 47.7
     - none at route
     - 0
     - 63,438 and 62,092 cells; wire 333,625 and 363,266 um; drop 1.49 / 1.61% (1 GHz 1.85 / 2.00%) and 1.62 / 1.96%; M6 / M7 19.4 / 18.4% and 19.3 / 18.3%
