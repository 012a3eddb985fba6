# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, with about
50,000 cells and seven 256x64 SRAMs. One 1.5:1 layout is sold at two speed grades,
800 MHz and 1 GHz, and `sbec_wide` is a second layout of the same RTL in a 2:1 die of no
more area, sold at 800 MHz only. Release 1.8 (revision 0x07) is the current release.

![routed layout](doc/images/sbec_routed.png)

Routed layout of release 1.8: the SRAM row along the south edge (the rate controller's
under the `VSS` bump column at x = 40 um, then each engine's pair face to face, packed
against the east edge under its engine), signals on M2 to M7. Each engine is placed in
the column over its own pair. The specification's floorplan section has a picture of
where each unit lies.

The routed layout of `sbec_wide` is `doc/images/sbec_wide_routed.png`, and its units are
in `doc/images/sbec_wide_units.png`: die 225.18 x 112.59 um, the same SRAM row with the
engine pairs spread under their columns, the APB pins over the west strip.

## Status

Release 1.8 was rebuilt from the RTL by one `make signoff SIGNOFF_ARGS=--record` from a
clean clone with an empty `build/` at commit db98c7b, in 90 min 21 s, for all three
levels (run record "Release 1.8, revision 0x07"). The figures below are that run's
unless the row names another run. The commits after db98c7b change documents, the
sign-off record and the pictures.

* **800 MHz grade (`sbec`): signed off.** `SIGNOFF PASS sbec: 28 passed`, and every
  project check passed (clock trees, SLVT share, strap shares and top layer, scan shift
  through all 16 chains, four-state reset, the extra bench's 31 runs on the routed netlist
  from X, views read back, floorplan, spare cells). The release bars, `signoff run
  signoff/sbec.toml --release` on that layout, gave `SIGNOFF PASS sbec: 29 passed` with
  the record 17 of 17.
* **1 GHz grade (`sbec_1g`): signed off.** `SIGNOFF PASS sbec_1g: 28 passed`, the extra
  bench's 31 runs passed on the routed netlist at 1.0 ns, and the grade's views read
  back. Its release bars gave `SIGNOFF PASS sbec_1g: 29 passed` with the record 17 of 17.
* **2:1 derivative (`sbec_wide`, 800 MHz): signed off.** `SIGNOFF PASS sbec_wide: 28
  passed`, and every project check passed at this level, with the extra bench's 31 runs
  on its own routed netlist at 1.25 ns. Its release bars, `signoff run
  signoff/sbec_wide.toml --release`, gave `SIGNOFF PASS sbec_wide: 29 passed` with the
  record 17 of 17.

What release 1.8 changes (release notes, "Release 1.8, revision 0x07"):

* RTL, revision 0x07. The handshake outputs and `apb_pready` are gated with their
  domain's synchronized reset, so no port completes a transfer at the edge where the
  reset applies (DR-67). The rate controller decides each slice's settings switch at its
  judgement, and the settings unit and the slice views take it from the controller's
  judge register (DR-68). A set that completes its switch restarts the row timer in the
  judge cycle (DR-70).
* Grid. The strap share checks count each strap with the kit's spacing for its width
  (0.072 um beside any shape wider than 0.033 um). Counted that way release 1.7's grid
  took 22.3% of M6 and 20.2% of M7 on `sbec` and 20.9% and 20.1% on `sbec_wide`, over
  the 20% share. Both outlines now have 11 M6 straps of each net a bump pitch over the
  SRAM row and 0.416 um `VSS` straps on M7 (DR-69).
* Testbench. `reset_edge`, `switch_late` and `switch_capture` join the bench, CI and the
  extra bench of every level. Each fails on revision 0x06.

Release 1.7 stays buildable at 9d8535c, release 1.6 at 3d8acbe, release 1.5 at 732055b,
release 1.4 with ECO 2 (revision 0x04) at 24805db, the release 1.4 base at a6118fd,
release 1.3 at d1fd726, 1.2 and its metal revision 0x02 at e4edcf1, 1.1 at 18d2bf3 and
1.0 at d0911c3; the release notes give all. The scripts of the metal changes of releases
1.2 and 1.4 (`flow/eco.mk`, `flow/eco.tcl`, `scripts/eco_*.py`) stay in the tree and run
at those commits; no metal change is in force, so neither `make signoff` nor CI runs them.

Open: the bench does not check which slice's re-encode the requantizer serves first, and
rows of two slices that end in one cycle are not reached (DR-43); scan capture patterns
were not made (DR-26); missed synchronizer edges are not simulated; DRC ran on
sign-off's sampled windows only; every figure that rests on the SRAMs' typical-only view
is an estimate; the ECO map shares no terms between cones; the crossings' stability
assertions see only the two edges before a capture; `a_qp_latency` checks only the
8-cycle bound and has no first-reset record; a copy of the RTL with one flop in the
event acknowledge's synchronizer passes the crossing runs, which `make sim-bad` lists as
a miss; a derivative with two engines needs cases with at most two slices;
`switch_capture` brackets a capture only at the two grades' whole clock ratios; the grid
stage's input stamp does not see `PDN_` settings given on the make command line; the
step that moves cells off the grid's V1 cuts reports what it leaves but does not fail
(sign-off's routing and DRC judge the result). With the bump lattice off the
integration notes' alignment the drop reaches 3.71% on `VDD` on `sbec` (36 um north) and
3.87% on `sbec_wide` (25 um east and 36 um north), for information. Against release 1.7 the 1 GHz setup
slack fell from +31.6 to +13.1 ps (the `bs_tready` port into the merge) and the `VSS`
drop rose by 0.22 points on `sbec` and 0.39 on `sbec_wide`, each within its limit (run
record "Release 1.8, revision 0x07", "Figures against release 1.7"). The derivative's
drop comparison for its north straps was made on its first layout.

| target | required | 800 MHz grade | 1 GHz grade | 2:1 derivative (800 MHz) | run |
| --- | --- | --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns / 1.0 ns, 40 ps setup uncertainty, 5% derate | setup +201.2 ps (FF +411.2) | setup +13.1 ps (FF +172.8) | setup +81.1 ps (FF +413.7) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +30.5 / +11.7 ps | +30.5 / +11.7 ps | +39.5 / +11.3 ps | sign-off slack |
| hold at every port (FF) | at least +10 ps | +43.7 ps | +43.7 ps | +47.7 ps | `make views-check` from sign-off's figures |
| APB clock | 10 ns, asynchronous | met | met | met | sign-off slack |
| scan shift | 10 ns on both clocks | met, worst +506.9 ps at SS | met, worst +256.9 ps | met, worst +234.8 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB, both grades | met | met, worst +13.1 ps (`bs_tready` into the merge's spare valid flag) | met | sign-off sdc, clocks; path report |
| crossings and resets | one core period | 1.25 ns | 1.0 ns | 1.25 ns | sign-off constrained |
| cells | about 50,000 | 53,154 at synthesis, 3 engines, and 724 spare cells placed | same layout | 53,230 at synthesis, 3 engines, and 906 spare cells placed | sign-off size, `make check-spares` |
| SRAMs | 7 | 7 `fakeram_256x64` | same | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape (the derivative 2:1), 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (25,404.6 um2), core 188.838 x 125.820 um, 56.75% at the floorplan | same | 2:1, die 225.180 x 112.590 um (25,353.0 um2), core 221.724 x 108.270 um, 56.01% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | same | checked; APB pins over the west strip | `make check-floorplan` |
| engines over their SRAM pairs | 90% of each engine's cells in its region | 100.0%, 99.7% and 99.6% of the three engines in their regions, every context file in its column | same | 99.6%, 99.9% and 99.7%, every context file in its column | `make check-floorplan` |
| SLVT share | at most 32% of cells | 7.8% | same | 1.7% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each, counted with the kit's spacing for each strap's width | 19.4% / 18.4% | same | 19.3% / 18.3% | grid stage, `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | same | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 1.4859%, VSS 1.6076% | VDD 1.8457%, VSS 1.9993% | VDD 1.6169%, VSS 1.9601% (10 and 8 feed points) | sign-off ir |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | same | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew within 5% of the period, insertion | skew 29.8 ps, insertion 254.2 ps at SS (bound 50 ps at 1 GHz) | same tree | skew 34.2 ps, insertion 264.9 ps at SS (bound 62.5 ps) | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 16 chains, each shifted through | same | 16 chains, each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | same | none, both resets alone and together | `make reset-sim` |
| hand-off views | within 10 ps of sign-off | worst +3.4 ps setup (apb_pwdata[4]), +4.8 ps hold (scan_in[2]) | worst +3.4 ps setup (apb_pwdata[4]), +4.8 ps hold (scan_in[2]) | worst +3.7 ps setup (scan_in[10]), +4.8 ps hold (scan_in[3]) | `make views-check` |
| bin rate | at least 900 per mille | 944 (release 1.5: 945) | 944 | 944 | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | 5 cycles, 4 + k for coincident row ends; RTL assertion holds in every run | same in cycles | same RTL, same cycles | sign-off bench; port trace |
| power | 3 mW an SRAM at 800 MHz, 3.75 mW at 1 GHz (estimates) | 29.95 mW on the workload at TT | 37.12 mW | 30.08 mW on the workload at TT | sign-off power |
| wire | no target | 333,625 um routed | same | 363,266 um routed | sign-off routing |
| coverage | 90% lines and branches | 98.8% lines, 98.2% branches (the design's own bench 98.7% and 96.5%) | 98.8% lines, 98.2% branches (own bench 98.6% and 96.4%) | 98.8% lines, 98.2% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20; the survivors are analysed in the verification plan | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| spare cells | every logic cell within 18 um of each kind | worst distance 15.9 um | same | worst distance 15.0 um | `make check-spares` |

Figures through the SRAMs (timing, power and drop) rest on a typical-only view that
sign-off derates by 10%, so they are estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `sbec_pkg.sv` sets `NUM_ENGINES` |
| `model/` | bit-exact reference model, decoder, its tests and the case generator |
| `tb/` | self-checking testbench, and `tb/pending` for open sign-off items (empty at release 1.8) |
| `tests/cases/` | testbench cases written by `model/gen_cases.py`, and the bad cases of the floorplan and spare-cell checks |
| `constraints/` | SDC for the `func` and `shift` modes, for both speed grades by `SPEED_GRADE` |
| `flow/` | layout scripts (kit, floorplan, grid, placement, scan, clock tree, routing, views), `config.mk` and the derivative's `sbec_wide.mk` |
| `tools/` | the tool layer: synthesis script, make includes, equivalence job, and which tool runs each step (`tools/README.rst`) |
| `signoff/` | sign-off configuration of each level (both grades of the 1.5:1 part and the 2:1 derivative), their locked limits and feed points |
| `scripts/` | the project's own checks and reports |
| `doc/` | specification, interface, integration notes, verification plan, design review, release notes |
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
coverage check also runs the configuration's extra bench), the 1 GHz grade's design and
bench checks, a metal change's patched bench when `CI_ECO` names one (none is in force), the flow through placement with scan, the equivalence proof of the placed netlist
against the RTL, the early sign-off of both grades on the placed layout, the floorplan and
scan check, the spare-cell check, the same flow, proof, early sign-off, floorplan and
spare checks for the 2:1 derivative (`LEVEL=sbec_wide`), and the model's tests, and
prints a line `N passed, M failed`. From a clean clone with an empty `HOME` it passed
13 of 13 in 19 min 9 s on 15 cores at commit c47fef3 (the commits after it change only
documents).

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs the
whole sign-off of the 800 MHz grade and the project's own checks, then the 1 GHz grade's
sign-off, its extra bench on the routed netlist at 1.0 ns and its views read back, then
the 2:1 derivative's own build, sign-off and project checks. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` for all three levels, and `make signoff ECO_NAME=NAME` signs off a metal change on
its own database and configuration after the release. Every flow and check target takes `LEVEL=sbec_wide` for the derivative. Other targets: `make synth`, `make
floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make fill`, `make gds`,
`make views`, `make views-check` (`VIEW_NAME=sbec_1g` for the 1 GHz grade), `make
path-classes STAGE=place` (failing setup paths of a stage grouped by start and end
register, at `SPEED_GRADE`), `make picture`, `make picture-route`, `make picture-units`,
`make eco-layout ECO_NAME=NAME`, `make eco-paths ECO_NAME=NAME`, `make check-spares`
(`STAGE=final` for the routed layout), `make unit-report STAGE=place`, `make -f
tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py`
(rewrites the cases), `python3 scripts/power_split.py --signoff build/signoff/full`,
`make clock-power`, `make -f tools/sim.mk sim-case-NAME`, `make -f tools/sim.mk proofs`
(the proofs of the unreachable contexts and of the empty coder at a pass start), `make
netlist-extra` (the extra bench on the routed netlist, at the period of
`SIGNOFF_CONFIG`'s design), `make -f tools/sim.mk sim-bad SIM_PERIOD=1.0` (the crossing
run on each bad copy of the RTL in `tests/cases/bad_rtl`; it fails on the acknowledge
copy, a listed miss).
