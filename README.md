# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, with about
50,000 cells and seven 256x64 SRAMs. From release 1.6 one layout is sold at two speed
grades, 800 MHz and 1 GHz. Release 1.7 adds `sbec_wide`, a second layout of the same RTL
in a 2:1 die of no more area, for a 2:1 slot, sold at 800 MHz only.

![routed layout](doc/images/sbec_routed.png)

Routed layout of release 1.6: the SRAM row along the south edge (the rate controller's
under the `VSS` bump column at x = 40 um, then each engine's pair face to face, packed
against the east edge under its engine), signals on M2 to M7. Each engine is placed in
the column over its own pair. The specification's floorplan section has a picture of
where each unit lies.

The routed layout of `sbec_wide` (release 1.7) is `doc/images/sbec_wide_routed.png`,
and its units are in `doc/images/sbec_wide_units.png`: die 225.18 x 112.59 um, the same
SRAM row with the engine pairs spread under their columns, the APB pins over the west
strip.

## Status

Release 1.7 was rebuilt from the RTL by one `make signoff SIGNOFF_ARGS=--record` from a
clean clone with an empty `build/` at commit 8b29f55, in 65 min 1 s, for all three
levels (run record "Release 1.7, 2:1 derivative"). The figures below are that run's
unless the row names another run. The 1.5:1 layout came out byte for byte as at f921826,
and every figure of its two grades is the same as there. The commits after 8b29f55
change documents, the sign-off record, the pictures and one comment in
`flow/sbec_wide.mk`.

* **800 MHz grade (`sbec`): signed off.** `SIGNOFF PASS sbec: 28 passed`, and every
  project check passed (clock trees, SLVT share, strap shares and top layer, scan shift
  through all 16 chains, four-state reset, the extra bench's 28 runs on the routed netlist
  from X, views read back, floorplan, spare cells). The release bars, `signoff run
  signoff/sbec.toml --release` on that layout, gave `SIGNOFF PASS sbec: 29 passed` with
  the record 17 of 17.
* **1 GHz grade (`sbec_1g`): signed off.** `SIGNOFF PASS sbec_1g: 28 passed`, the extra
  bench's 28 runs passed on the routed netlist at 1.0 ns, and the grade's views read
  back. Its release bars gave `SIGNOFF PASS sbec_1g: 29 passed` with the record 17 of 17.
* **2:1 derivative (`sbec_wide`, 800 MHz): signed off.** `SIGNOFF PASS sbec_wide: 28
  passed`, and every project check passed at this level, with the extra bench's 28 runs
  on its own routed netlist at 1.25 ns. Its release bars, `signoff run
  signoff/sbec_wide.toml --release`, gave `SIGNOFF PASS sbec_wide: 29 passed` with the record 17 of 17.

What release 1.7 adds (release notes, "Release 1.7, 2:1 derivative"): `make LEVEL=sbec_wide`
builds the same RTL into a 2:1 die of 225.18 x 112.59 um (25,353.0 um2, under the 1.5:1
die's 25,404.6 um2) from `flow/sbec_wide.mk`, with its own synthesis at 1.25 ns: core
4,106 sites by 401 rows at 55.94%, the engine pairs spread under their columns, 13 M6
straps of each net a pitch over the SRAM row (M6 18.3%), `VDD`'s wide straps north of
it, and the APB pins over the west strip. CI also takes the derivative through placement,
equivalence, its early sign-off and its floorplan and spare checks. Release 1.6 stays
buildable at 3d8acbe.

What release 1.6 changes against release 1.5 (release notes, "Release 1.6, revision 0x06"):

* Constraints take the core period and the `clk` port budgets from `SPEED_GRADE`; the
  800 MHz values are release 1.5's, and the 1 GHz grade keeps the port budgets in time.
  The flow builds and repairs the layout at 1.0 ns, and the views come for each grade.
* RTL, for the path classes that missed 1.0 ns on release 1.5 (run record "1 GHz speed
  grade"): the coder's low window, the bin loop's context reads one more item ahead with
  forwarding at both steps, the binarizer, group former, record decoder and store, the
  output FIFO and the quantizer queue. The bin loop still codes one context-coded bin and
  up to four bypass bins a cycle. `ID[7:0]` reads 0x06.
* Three cases join the extra bench; one of them found a carry lost under backpressure in a
  first version of the bit output, which was taken back, as were the west units' changes,
  whose area took the starting utilization over 57%.
* The testbench's crossing runs follow the ratio of `pclk` to `clk`, so that they judge
  the 1 GHz grade as they judge the 800 MHz grade, and a fourth case stalls all three
  engines among bins of one context, which catches the last surviving control mutant.

Release 1.5 stays buildable at commit 732055b, release 1.4 with ECO 2 (revision 0x04) at
24805db, the release 1.4 base at a6118fd, release 1.3 at d1fd726, 1.2 and its metal
revision 0x02 at e4edcf1, 1.1 at 18d2bf3 and 1.0 at d0911c3; the release notes give all.

Open: the bench does not check which slice's
re-encode the requantizer serves first, and rows of two slices that end in one cycle are
not reached (DR-43); scan capture patterns were not made (DR-26); missed synchronizer
edges are not simulated; DRC ran on sign-off's sampled windows only; every figure that
rests on the SRAMs' typical-only view is an estimate; the ECO map shares no terms between
cones; the crossings' stability assertions see only the two edges before a capture;
`a_qp_latency` checks only the 8-cycle bound and has no first-reset record; a copy of the
RTL with one flop in the event acknowledge's synchronizer passes the crossing runs, which
`make sim-bad` lists as a miss; a derivative with two engines needs cases with at most two
slices. The 2:1 derivative's drop with the bump lattice off the integration notes'
alignment reaches 3.77% on `VDD` (information only, 6.65% on the 1.5:1 part), and its
drop comparison for the north straps was made on its first layout. Against the 1.5:1
part at 800 MHz, the derivative has 123 ps less setup slack (built at 1.25 ns, not
1.0 ns), 8.3% more wire, 0.14 mW more power and 0.28 and 0.19 points more drop, each
within its limit, and 2,360 fewer placed cells and a 1.9% SLVT share (run record
"Release 1.7, 2:1 derivative", "The two outlines at 800 MHz"). Release 1.6 against release 1.5, the cells at synthesis (+1,466, 2.8%, the register stages and precomputation of the
RTL changes), the placed cells (+3,841, from those and from repair at 1.0 ns), the vias
(+0.3%), the power at 800 MHz (+0.20 mW, in the logic) and the SLVT share (3.6% to 8.4%,
from repair at 1.0 ns) went up, and the `VDD` drop at 800 MHz rose 0.02 points, each within
its limit; wire, tree skew, ports' hold and shift improved (run record "Release 1.6, 1 GHz speed grade").

| target | required | 800 MHz grade | 1 GHz grade | 2:1 derivative (800 MHz) | run |
| --- | --- | --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns / 1.0 ns, 40 ps setup uncertainty, 5% derate | setup +222.5 ps (FF +418.2) | setup +31.6 ps (FF +185.0) | setup +99.8 ps (FF +381.3) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +33.5 / +12.0 ps | +33.5 / +12.0 ps | +32.3 / +12.1 ps | sign-off slack |
| hold at every port (FF) | at least +10 ps | +40.4 ps | +40.4 ps | +45.7 ps | `make views-check` from sign-off's figures |
| APB clock | 10 ns, asynchronous | met | met | met | sign-off slack |
| scan shift | 10 ns on both clocks | met, worst +517.2 ps at SS | met, worst +267.2 ps | met, worst +218.2 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB, both grades | met | met, worst +31.6 ps (`qp_ready` into a clock gate of the controller) | met | sign-off sdc, clocks; path report |
| crossings and resets | one core period | 1.25 ns | 1.0 ns | 1.25 ns | sign-off constrained |
| cells | about 50,000 | 53,175 at synthesis, 3 engines, and 724 spare cells placed | same layout | 53,033 at synthesis, 3 engines, and 906 spare cells placed | sign-off size, `make check-spares` |
| SRAMs | 7 | 7 `fakeram_256x64` | same | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape (the derivative 2:1), 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (25,404.6 um2), core 188.838 x 125.820 um, 56.64% at the floorplan | same | 2:1, die 225.180 x 112.590 um (25,353.0 um2), core 221.724 x 108.270 um, 55.94% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | same | checked; APB pins over the west strip | `make check-floorplan` |
| engines over their SRAM pairs | 90% of each engine's cells in its region | 99.9%, 99.8% and 99.7% of the three engines in their regions, every context file in its column | same | 99.6%, 99.9% and 99.6%, every context file in its column | `make check-floorplan` |
| SLVT share | at most 32% of cells | 8.4% | same | 1.9% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | same | 18.3% / 17.8% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | same | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 1.4249%, VSS 1.3859% | VDD 1.7696%, VSS 1.7251% | VDD 1.7051%, VSS 1.5716% (10 and 8 feed points) | sign-off ir |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | same | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew within 5% of the period, insertion | skew 41.8 ps, insertion 254.1 ps at SS (bound 50 ps at 1 GHz) | same tree | skew 29.8 ps, insertion 249.1 ps at SS (bound 62.5 ps) | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 16 chains, each shifted through | same | 16 chains, each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | same | none, both resets alone and together | `make reset-sim` |
| hand-off views | within 10 ps of sign-off | worst +3.4 ps setup (apb_pwdata[5]), +7.3 ps hold (scan_in[2]) | worst +3.4 ps setup (apb_pwdata[5]), +7.3 ps hold (scan_in[2]) | worst +3.7 ps setup (scan_in[12]), +8.8 ps hold (scan_in[1]) | `make views-check` |
| bin rate | at least 900 per mille | 944 (release 1.5: 945) | 944 | 944 | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | 5 cycles, 4 + k for coincident row ends; RTL assertion holds in every run | same in cycles | same RTL, same cycles | sign-off bench; port trace |
| power | 3 mW an SRAM at 800 MHz, 3.75 mW at 1 GHz (estimates) | 30.03 mW on the workload at TT | 37.22 mW | 30.17 mW on the workload at TT | sign-off power |
| wire | no target for 1.6 | 335,340 um routed (1.5: 340,526 um) | same | 363,019 um routed | sign-off routing |
| coverage | 90% lines and branches | 98.7% lines, 98.1% branches (the design's own bench 98.5% and 96.4%) | 98.7% lines, 98.1% branches (own bench 98.4% and 96.3%) | 98.7% lines, 98.1% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20; the survivors are analysed in the verification plan | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| spare cells | every logic cell within 18 um of each kind | worst distance 15.9 um | same | worst distance 14.9 um | `make check-spares` |

Figures through the SRAMs (timing, power and drop) rest on a typical-only view that
sign-off derates by 10%, so they are estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `sbec_pkg.sv` sets `NUM_ENGINES` |
| `model/` | bit-exact reference model, decoder, its tests and the case generator |
| `tb/` | self-checking testbench, and `tb/pending` for open sign-off items (empty at release 1.7) |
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
bench checks, a metal change's patched bench when `CI_ECO` names one (release 1.6 has
none), the flow through placement with scan, the equivalence proof of the placed netlist
against the RTL, the early sign-off of both grades on the placed layout, the floorplan and
scan check, the spare-cell check, the same flow, proof, early sign-off, floorplan and
spare checks for the 2:1 derivative (`LEVEL=sbec_wide`), and the model's tests, and
prints a line `N passed, M failed`. From a clean clone with an empty `HOME` it passed
13 of 13 in 13 min 14 s on 15 cores at commit d132115 (the commits after it change
only documents).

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
