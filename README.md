# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![routed layout](doc/images/sbec_routed.png)

Routed layout of release 1.4: the SRAM row along the south edge (the rate controller's
under the `VSS` bump column at x = 40 um, then each engine's pair face to face, packed
against the east edge under its engine), signals on M2 to M7. The specification's
floorplan section has a picture of where each unit lies.

## Status

Release 1.4 and its metal revision 0x04 (ECO 2) are **signed off**. One `make signoff
ECO_NAME=eco2 SIGNOFF_ARGS=--record` from a clean clone with an empty `build/` at commit
647b029 rebuilt the release from the RTL and the ECO on its routed database, and signed
off both: `SIGNOFF PASS sbec: 28 passed` and `SIGNOFF PASS sbec_eco2: 29 passed`, with
every project check passing on both layouts (clock trees, SLVT share, strap shares and
top layer, scan shift through all 16 chains, four-state reset, the extra bench on the
routed netlist from X, views read back, spare cells) (run record "ECO 2"). The release
bars, `signoff run signoff/sbec_eco2.toml --release` on the ECO layout, gave `SIGNOFF PASS sbec_eco2: 30 passed` with the record 17 of 17.
The figures below are that run's unless the row names another run; the ECO changes none
of them beyond wire and vias. The core is fixed at 188.838 x 125.820 um and the die is
195.210 x 130.140 um (1.5:1).

What revision 0x04 changes against the 1.4 base (run record "ECO 2"):

* `ID[7:0]` reads 0x04, set on metal by moving three revision bits' loads onto ties of the
  other level: no cell added, removed, moved or resized, no spare taken, three nets
  rerouted on M1 to M4. Software tells 1.3 and the 1.4 base (0x03) from 1.4 with ECO 2
  (0x04) by `ID`.
* The testbench, fixed at release 1.3's content until now, was mended. It takes a
  re-encode verdict's two signs in either order, checks `ID` against the build's own
  revision, and counts order errors by the specification's rules. The `SNAP_ERR_COUNT`
  miss of short first rows was the bench's (DR-37), and both pending rows are settled.
  A review of the change found DR-40 to DR-44, all mended but DR-43.
* The extra bench runs on each routed netlist in four states from X in about a minute,
  in every `make signoff`.

The release 1.4 base stays buildable at commit a6118fd (with the bench of its time),
release 1.3 at d1fd726, 1.2 and its metal revision 0x02 at e4edcf1, 1.1 at 18d2bf3 and
1.0 at d0911c3; the release notes give all.

`signoff/pending` is empty.

Open: two queued re-encode verdicts of different slices are not run (DR-43); two RTL
assertions fire from random register values before any reset; scan capture patterns were
not made (DR-26); missed synchronizer edges are not simulated; DRC ran on sign-off's
sampled windows only; every figure that rests on the SRAMs' typical-only view is an
estimate; engine 1's context file sits west of its SRAM pair; the ECO map shares no terms
between cones.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup slack +108.1 ps (routed, extracted) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +10.7 ps worst (FF); every port +19.9 ps or more | sign-off slack |
| APB clock | 10 ns, asynchronous | met | sign-off slack |
| scan shift | 10 ns on both clocks | met in mode `shift`, worst +244.0 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | met | sign-off sdc, clocks |
| cells | about 50,000 | 51,575 at synthesis, 3 engines, and 728 spare cells placed | sign-off size, `make check-spares` |
| SRAMs | 7 | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape, 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (1.5000:1, 25,404.6 um2), core 188.838 x 125.820 um, 56.0% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| engines over their SRAM pairs | each engine's cell mean within its pair | 88.8, 109.1 and 155.4 um in pairs from 54.8, 100.4 and 146.0 um (43.4 um wide) | `make check-floorplan` (placement) |
| SLVT share | at most 32% of cells | 3.4% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 1.48%, VSS 1.41% (release 1.1 at the worst alignments, for information: 6.81% / 2.12% with the bumps 36 um north, 1.79% / 2.27% 25 um east) | sign-off ir; run record "Closing run, release 1.1" |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew and insertion | tree skew 41.9 ps, insertion 264.4 ps at SS (clk, 14,749 sinks with 96 spare flops and the 7 SRAM gates); worst clock slew 84.8 ps | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 16 chains, each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | `make reset-sim` |
| `rst_n` minimum | long enough for every clock, pipeline and handshake it must clear | 8 `clk` cycles (0x02 needed 32); the interrupt and snapshot runs hold it at each `clk` cycle of a crossing | sign-off bench and coverage (extra bench) |
| hand-off views | read back as integration reads them | no port more than 10 ps better than sign-off (worst +3.2 ps setup at SS, +6.9 ps hold at FF) | `make views-check` |
| bin rate | at least 900 per mille | 945 (release 1.3: 945) | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | sign-off bench |
| engine row boundary | no stop on legal inputs (DR-31) | RTL assertion `a_bin_in_pass` holds in every run; `sink_hold_long` and the six boundary cases pass | sign-off coverage and mutants (extra bench), `make -f tools/sim.mk sim` |
| revision field | 0x04 for release 1.4 with ECO 2 | 0x04 on the ECO netlist in every gate-level run, 0x03 on the base | sign-off gatesim of both configurations |
| power | 3 mW an SRAM (estimate) | 29.69 mW on the workload at TT, estimate: logic 2.94, clock tree and gates 4.40, SRAM views 1.35 (clocks gated, running in 0.6% to 5.8% of cycles), SRAM budget 21.00 (7 x 3); release 1.3: 45.16 | sign-off power, `scripts/power_split.py`, `make clock-power` |
| wire | (no target) | 357,916 um routed on the base, 357,924 um with ECO 2 (1.3: 355,524 um) | sign-off routing |
| coverage | 90% lines and branches | 98.6% lines, 96.9% branches (with the extra bench; 98.3% and 96.6% by the design's bench), on the base and on ECO 2 | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20; 101 and 105 proved to change no output | sign-off mutants, `make -f tools/sim.mk proofs` |
| spare cells | every logic cell within 18 um of each kind | 48 groups, 728 cells, worst distance 16.2 um (gates), 14.7 / 14.1 um (`clk` / `pclk` flops); all 728 left after ECO 2 | `make check-spares`, and on the ECO's DEF in `make signoff ECO_NAME=eco2` |

Figures through the SRAMs (timing, power and drop) rest on a typical-only view that
sign-off derates by 10%, so they are estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `sbec_pkg.sv` sets `NUM_ENGINES` |
| `model/` | bit-exact reference model, decoder, its tests and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | testbench cases written by `model/gen_cases.py`, and the bad cases of the floorplan and spare-cell checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts (kit, floorplan, grid, placement, scan) |
| `tools/` | the tool layer: synthesis script, make includes, equivalence job, and which tool runs each step (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's EDA installation: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (which also gives their versions and the tool of each step),
OpenROAD for the pictures, the clock reports and the views read-back, Verilator, and
the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks (the
coverage check also runs the configuration's extra bench: the interrupt, snapshot,
sink-hold, boundary, order and re-encode runs), ECO 2's patched bench against its patched
RTL, the flow through placement with scan, the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed layout, the floorplan and scan check,
the spare-cell check, and the model's tests, and prints a line `N passed, M failed`. From
a clean clone with an empty `HOME` it passed 8 of 8 in 14 min 1 s on 15 cores at commit 55edc71, and 8 of 8 in 10 min 40 s at commit ac7e64c.

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs
the whole sign-off and then the project's own checks (clock trees, SLVT share, strap
shares and top layer, scan shift and four-state reset simulations, the extra bench on the
routed netlist from X, views read back, spare cells). `make signoff ECO_NAME=eco2` does
the same for ECO 2 on the release's routed database; from a clean clone it took 51 min 0 s
at commit 647b029 (run record "ECO 2"). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`
after a change that moves the main figures, and `make signoff ECO_NAME=NAME` signs off a
metal change on its own database and configuration after the release. Other targets:
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`,
`make fill`, `make gds`, `make views`, `make views-check`, `make picture`, `make picture-route`,
`make picture-units`, `make eco-layout ECO_NAME=NAME` (a metal change from `eco/NAME_rtl.patch` and `eco/NAME_tests.patch` on the release's routed database), `make eco-paths ECO_NAME=NAME` (its new paths at SS and FF), `make check-spares` (the spare cells' count, ties and distances on the placed DEF, `STAGE=final` for the routed one), `make unit-report STAGE=place` (each unit's spread and the SRAM and store wires at a stage), `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases), `python3 scripts/power_split.py --signoff build/signoff/full` (the power figure by part), `make clock-power` (the workload's clock power by part and each SRAM's clock share, from a sign-off run), `make -f tools/sim.mk sim-case-NAME` (one case file through the sink-hold run), `make -f tools/sim.mk proofs` (the proofs that settle mutants 101 and 105), `make netlist-extra` (the extra bench on the routed netlist).
