# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![routed layout](doc/images/sbec_routed.png)

Routed layout: the SRAM row along the south edge (the rate controller's under the
`VSS` bump column at x = 40 um, then each engine's pair face to face, packed against the
east edge under its engine), signals on M2 to M7. The specification's floorplan section
has a picture of where each unit lies.

## Status

The design is **signed off** as release 1.1: `make signoff` from a clean clone with an
empty `build/` gave `SIGNOFF PASS sbec: 28 passed` and every project check passed (clock
trees, SLVT share, strap shares and top layer, scan shift through all 16 chains,
four-state reset, views read back). The figures below come from that run at commit
18d2bf3, recorded in `runs/signoff.csv` and described in the run record "Closing run,
release 1.1", unless the row names another run. The same layout passed the release bars
(`signoff run signoff/sbec.toml --release`, SIGNOFF PASS, 29 checks, record 17 of 17). The RTL is frozen at
commit 570678e. The core is fixed at 188.838 x 125.820 um and the die is 195.210 x
130.140 um (1.5:1).

Release 1.1 moved the SRAMs so that every engine's logic lies over its own pair (run
record "Macro placement by data flow"), gave the ports at least 15.5 ps of hold at FF,
and made the hand-off views read the ports as sign-off does, within 10 ps. Release 1.0
stays at commit d0911c3 (closing run 306e986); the release notes give both.

Nothing is open in `signoff/pending`. Four of the 30 drawn mutants and two of the 20 in
control logic survive, within the bars; the verification plan lists them with their
reasons. Open beyond sign-off: DRC ran on sign-off's sampled windows only, every figure
that rests on the SRAMs' typical-only view is an estimate, the engines' logic does not
form clean columns (each engine's mean is 4 to 5 um inside its pair's edge), and the
views read the scan inputs up to 8.1 ps better than sign-off.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup slack +70.1 ps (routed, extracted) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +10.5 ps worst (FF, an SRAM input); every port +15.5 ps or more | sign-off slack |
| APB clock | 10 ns, asynchronous | met | sign-off slack |
| scan shift | 10 ns on both clocks | met in mode `shift`, worst +301.7 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | met, port register skew 13.6 ps | sign-off sdc, clocks |
| cells | about 50,000 | 51,781 at synthesis, 3 engines | sign-off size |
| SRAMs | 7 | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape, 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (1.5000:1, 25,404.6 um2), core 188.838 x 125.820 um, 56.0% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| engines over their SRAM pairs | each engine's cell mean within its pair | 93.5, 104.3 and 151.0 um in pairs from 54.8, 100.4 and 146.0 um (43.4 um wide) | `make check-floorplan` (placement), `make unit-report` |
| SLVT share | at most 32% of cells | 2.2% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 2.29%, VSS 1.75% (6.81% / 2.12% with the bumps 36 um north, 1.79% / 2.27% 25 um east, for information) | sign-off ir; run record "Closing run, release 1.1" |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew and insertion | tree skew 39.2 ps, insertion 269.4 ps at SS (clk) | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 15 on clk (976 flops), 1 on pclk (471), each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | `make reset-sim` |
| hand-off views | read back as integration reads them | budgets counted from the registers' mean clock arrival; no port more than 10 ps better than sign-off (worst +8.1 ps setup at SS, +5.4 ps hold at FF) | `make views-check`, run record "Hand-off views read back at the top" |
| bin rate | at least 900 per mille | 945 | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | sign-off bench |
| power | 3 mW an SRAM (estimate) | 44.4 mW on the workload at TT, estimate (typical-only SRAM views) | sign-off power |
| wire | (no target) | 344,436 um routed, 1.0% below release 1.0 | sign-off routing |
| coverage | 90% lines and branches | 98.3% lines, 96.5% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | sign-off mutants |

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

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the
flow through placement with scan, the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed layout, the floorplan and scan check, the spare-cell
check, and the model's tests, and prints a line `N passed, M failed`. From a clean clone it takes
371 s (about 6 minutes) on 15 cores, with an empty `HOME` (at commit 08ca6f2).

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs
the whole sign-off and then the project's own checks (clock trees, SLVT share, strap
shares and top layer, scan shift and four-state reset simulations, views read back).
From a clean clone it took 19 min 34 s, 13 min of it in the sign-off command
(run record "Closing run, release 1.1"). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`
after a change that moves the main figures. Other targets:
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`,
`make fill`, `make gds`, `make views`, `make views-check`, `make picture`, `make picture-route`,
`make picture-units`, `make check-spares` (the spare cells' count, ties and distances on the placed DEF, `STAGE=final` for the routed one), `make unit-report STAGE=place` (each unit's spread and the SRAM and store wires at a stage), `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases).
