# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![routed layout](doc/images/sbec_routed.png)

Routed layout of release 1.5: the SRAM row along the south edge (the rate controller's
under the `VSS` bump column at x = 40 um, then each engine's pair face to face, packed
against the east edge under its engine), signals on M2 to M7. Each engine is placed in
the column over its own pair. The specification's floorplan section has a picture of
where each unit lies.

## Status

Release 1.5 (revision 0x05) is **signed off**. One `make signoff SIGNOFF_ARGS=--record`
from a clean clone with an empty `build/` at commit 4e3531f rebuilt it from the RTL and
gave `SIGNOFF PASS sbec: 28 passed`, with every project check passing (clock trees, SLVT
share, strap shares and top layer, scan shift through all 16 chains, four-state reset,
the extra bench's 24 runs on the routed netlist from X, views read back, spare cells), in
25 min 38 s (run record "Release 1.5"). The release bars, `signoff run signoff/sbec.toml
--release` on that layout, gave `SIGNOFF PASS sbec: 29 passed` with the record 17 of 17.
The figures below are that run's unless the row
names another run. The core is fixed at 188.838 x 125.820 um and the die is 195.210 x
130.140 um (1.5:1).

What release 1.5 changes against release 1.4 (release notes, "Release 1.5, revision 0x05"):

* Each engine is held in the column over its own SRAM pair, and the merge at the `bs_`
  pins, by placement regions that `flow/floorplan.py` derives from the SRAM row; the
  regions end with global placement. The routed wire fell from 357,916 to 340,526 um,
  under release 1.1's 344,436 um, and setup rose from +108.1 to +125.6 ps.
* The three `SIG` contexts that no bin can select keep their numbers but lose their
  flops (42 an engine), with assertions that they are never named. The RTL assertions wait
  for their domain's first reset, so random start values no longer fire them.
* `ID[7:0]` reads 0x05. Four cases queue re-encodes of two and three slices (DR-43).

Release 1.4 with ECO 2 (revision 0x04) stays buildable at commit 24805db, the release 1.4
base at a6118fd, release 1.3 at d1fd726, 1.2 and its metal revision 0x02 at e4edcf1, 1.1
at 18d2bf3 and 1.0 at d0911c3; the release notes give all.

`signoff/pending` is empty.

Open: the bench does not check which slice's re-encode the requantizer serves first, and
rows of two slices that end in one cycle are not reached (DR-43); scan capture patterns
were not made (DR-26); missed synchronizer edges are not simulated; DRC ran on sign-off's
sampled windows only; every figure that rests on the SRAMs' typical-only view is an
estimate; the ECO map shares no terms between cones; the crossings' stability assertions
see only the two edges before a capture, and `a_qp_latency` has no first-reset record.
Against release 1.4, vias (+0.15%), power (+0.14 mW in the clock tree), the `VSS` drop
(+0.005 points), the tree skew (+2.1 ps) and the views' hold at `scan_in[0]` (+0.8 ps)
went a little worse, each within its limit (run record "Release 1.5").

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup slack +125.6 ps (routed, extracted) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +11.2 ps worst (FF); every port +19.9 ps or more | sign-off slack |
| APB clock | 10 ns, asynchronous | met | sign-off slack |
| scan shift | 10 ns on both clocks | met in mode `shift`, worst +393.9 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | met | sign-off sdc, clocks |
| cells | about 50,000 | 51,709 at synthesis, 3 engines, and 724 spare cells placed | sign-off size, `make check-spares` |
| SRAMs | 7 | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape, 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (1.5000:1, 25,404.6 um2), core 188.838 x 125.820 um, 55.8% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| engines over their SRAM pairs | each engine's cell mean within its pair, 90% of its cells in its region | means 73.7, 119.3 and 163.8 um in pairs from 54.8, 100.4 and 146.0 um (43.4 um wide); 100.0%, 99.8% and 99.5% in the regions, every context file in its column | `make check-floorplan` (placement) |
| SLVT share | at most 32% of cells | 3.6% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 1.41%, VSS 1.42% (release 1.1 at the worst alignments, for information: 6.81% / 2.12% with the bumps 36 um north, 1.79% / 2.27% 25 um east) | sign-off ir; run record "Closing run, release 1.1" |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew and insertion | tree skew 44.0 ps, insertion 262.2 ps at SS (clk, 14,623 sinks with 96 spare flops and the 7 SRAM gates); worst clock slew 85.0 ps | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 16 chains, each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | `make reset-sim` |
| `rst_n` minimum | long enough for every clock, pipeline and handshake it must clear | 8 `clk` cycles (0x02 needed 32); the interrupt and snapshot runs hold it at each `clk` cycle of a crossing | sign-off bench and coverage (extra bench) |
| hand-off views | read back as integration reads them | no port more than 10 ps better than sign-off (worst +3.0 ps setup at SS, +7.7 ps hold at FF) | `make views-check` |
| bin rate | at least 900 per mille | 945 (release 1.4: 945) | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | sign-off bench |
| engine row boundary | no stop on legal inputs (DR-31) | RTL assertion `a_bin_in_pass` holds in every run, also from random starts; `sink_hold_long` and the six boundary cases pass | sign-off coverage and mutants (extra bench), `make -f tools/sim.mk sim` |
| unused contexts | never selected | `a_context_read` and `a_context_written` hold in every run; proved for the binarizer | sign-off bench, `make -f tools/sim.mk proofs` |
| revision field | 0x05 for release 1.5 | 0x05 on the routed netlist in every gate-level run | sign-off gatesim, `make netlist-extra` |
| power | 3 mW an SRAM (estimate) | 29.83 mW on the workload at TT, estimate: logic 2.93, clock tree and gates 4.56, SRAM views 1.35 (clocks gated), SRAM budget 21.00 (7 x 3); release 1.4: 29.69 | sign-off power, `scripts/power_split.py`, `make clock-power` |
| wire | at most release 1.1's 344,436 um (release 1.5's target) | 340,526 um routed (1.4: 357,916 um) | sign-off routing |
| coverage | 90% lines and branches | 98.4% lines, 96.7% branches by the design's bench | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20; the survivors are analysed in the verification plan | sign-off mutants, `make -f tools/sim.mk proofs` |
| spare cells | every logic cell within 18 um of each kind | 48 groups, 724 cells, worst distance 16.0 um (gates), 14.6 / 13.6 um (`clk` / `pclk` flops) | `make check-spares` |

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
sink-hold, boundary, order and re-encode runs), a metal change's patched bench against its
patched RTL when `CI_ECO` names one (release 1.5 has none), the flow through placement with scan, the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed layout, the floorplan and scan check,
the spare-cell check, and the model's tests, and prints a line `N passed, M failed`. From
a clean clone with an empty `HOME` it passed 7 of 7 in 9 min 18 s on 15 cores at commit 1d1dc97 (release 1.5, with the four queued re-encode cases).

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs
the whole sign-off and then the project's own checks (clock trees, SLVT share, strap
shares and top layer, scan shift and four-state reset simulations, the extra bench on the
routed netlist from X, views read back, spare cells). From a clean clone it took 25 min 38 s
at commit 4e3531f (run record "Release 1.5"). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`
after a change that moves the main figures, and `make signoff ECO_NAME=NAME` signs off a
metal change on its own database and configuration after the release. Other targets:
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`,
`make fill`, `make gds`, `make views`, `make views-check`, `make picture`, `make picture-route`,
`make picture-units`, `make eco-layout ECO_NAME=NAME` (a metal change from `eco/NAME_rtl.patch` and `eco/NAME_tests.patch` on the release's routed database), `make eco-paths ECO_NAME=NAME` (its new paths at SS and FF), `make check-spares` (the spare cells' count, ties and distances on the placed DEF, `STAGE=final` for the routed one), `make unit-report STAGE=place` (each unit's spread and the SRAM and store wires at a stage), `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases), `python3 scripts/power_split.py --signoff build/signoff/full` (the power figure by part), `make clock-power` (the workload's clock power by part and each SRAM's clock share, from a sign-off run), `make -f tools/sim.mk sim-case-NAME` (one case file through the sink-hold run), `make -f tools/sim.mk proofs` (the proofs that settle the unreachable contexts and the bin held at a pass start), `make netlist-extra` (the extra bench on the routed netlist).
