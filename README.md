# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![routed layout](doc/images/sbec_routed.png)

Routed layout of release 1.3: the SRAM row along the south edge (the rate controller's
under the `VSS` bump column at x = 40 um, then each engine's pair face to face, packed
against the east edge under its engine), signals on M2 to M7. The specification's
floorplan section has a picture of where each unit lies.

## Status

Release 1.3 (revision 0x03) is **signed off**. One `make signoff
SIGNOFF_ARGS=--record` from a clean clone with an empty `build/` at commit 706386d
rebuilt it from the RTL and signed it off (`SIGNOFF PASS sbec: 28 passed`) with every
project check passing (clock trees, SLVT share, strap shares and top layer, scan shift
through all 16 chains, four-state reset, views read back, spare cells) (run record
"Release 1.3, revision 0x03"). The release bars, `signoff run signoff/sbec.toml --release` on the same layout, gave `SIGNOFF PASS sbec: 29 passed` with the record 17 of 17. The figures below are that run's unless the
row names another run. The core is fixed at 188.838 x 125.820 um and the die is
195.210 x 130.140 um (1.5:1). One item stands in `signoff/pending`: the engine hang of
DR-31, below.

What release 1.3 changes against 1.2 (run record "Release 1.3, revision 0x03"):

* ECO 1 is folded into the RTL. `IRQ_STATUS` is held on the APB side alone, events
  cross as sets by a four-phase handshake, and a write of 1 clears. The core's side of
  the event and snapshot handshakes is cleared by the APB reset rather than `rst_n`, so
  `rst_n` needs 8 `clk` cycles again, as in revisions 0x01 (releases 1.0 to 1.2), against
  32 for revision 0x02. `ID[7:0]` reads 0x03.
* A review of the revision's changes (DR-28 to DR-30) found that a core reset could
  change the snapshot word while the APB side took it; the snapshot handshake now belongs
  to the APB reset as well.
* The interrupt runs (all four events, both resets at their minimums across a whole
  handshake, the DR-20 reset race, and a drifting `pclk`) are in the sign-off bench and
  in CI. On revision 0x02's RTL the reset race loses sets at `rst_n` of 8 to 10 cycles
  (run record "DR-20: a core reset across an event set").
* The spare pool is whole again, by the same rule as 1.2, and the ECO stage takes the
  next metal change by name (`make eco-layout ECO_NAME=...`).

Release 1.2 and its metal revision 0x02 stay buildable at commit e4edcf1, 1.1 at
18d2bf3 and 1.0 at d0911c3; the release notes give all.

Open: an engine hangs on legal inputs when the stream sink holds off while it waits to
push a row's last word, `BEATS` was raised at the frame boundary and the next row opens
with zero beats (DR-31; case `sink_hold_long` fails and stands in `signoff/pending`, and
the RTL of 1.3 is not changed for it); scan capture patterns were not made (DR-26); the
interrupt and snapshot runs are not run on netlists, and missed synchronizer edges are
not simulated; DRC ran on sign-off's sampled windows only; every figure that rests on
the SRAMs' typical-only view is an estimate; engine 1's context file sits west of its
SRAM pair.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup slack +130.7 ps (routed, extracted) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +12.5 ps worst (FF); every port +15.3 ps or more | sign-off slack |
| APB clock | 10 ns, asynchronous | met | sign-off slack |
| scan shift | 10 ns on both clocks | met in mode `shift`, worst +315.8 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | met | sign-off sdc, clocks |
| cells | about 50,000 | 51,803 at synthesis, 3 engines, and 730 spare cells placed | sign-off size, `make check-spares` |
| SRAMs | 7 | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape, 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (1.5000:1, 25,404.6 um2), core 188.838 x 125.820 um, 56.0% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| engines over their SRAM pairs | each engine's cell mean within its pair | 78.9, 117.3 and 153.4 um in pairs from 54.8, 100.4 and 146.0 um (43.4 um wide) | `make check-floorplan` (placement) |
| SLVT share | at most 32% of cells | 2.7% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 2.30%, VSS 1.85% (release 1.1 at the worst alignments, for information: 6.81% / 2.12% with the bumps 36 um north, 1.79% / 2.27% 25 um east) | sign-off ir; run record "Closing run, release 1.1" |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew and insertion | tree skew 41.9 ps, insertion 279.1 ps at SS (clk, 14,746 sinks with 96 spare flops) | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 16 chains, each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | `make reset-sim` |
| `rst_n` minimum | long enough for every clock, pipeline and handshake it must clear | 8 `clk` cycles (0x02 needed 32); the interrupt and snapshot runs hold it at each `clk` cycle of a crossing | sign-off bench and coverage (extra bench) |
| hand-off views | read back as integration reads them | no port more than 10 ps better than sign-off (worst +2.8 ps setup at SS, +5.8 ps hold at FF) | `make views-check` |
| bin rate | at least 900 per mille | 945 | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | sign-off bench |
| power | 3 mW an SRAM (estimate) | 45.16 mW on the workload at TT, estimate: logic 3.43, clock 4.74, SRAM views 15.99 (7 x 2.28, mostly clock-pin energy at every `clk` edge), SRAM budget 21.00 (7 x 3) | sign-off power, `scripts/power_split.py` |
| wire | (no target) | 355,524 um routed (1.2: 358,433 um) | sign-off routing |
| coverage | 90% lines and branches | 98.5% lines, 96.7% branches (with the extra bench) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 by the design's bench (19 of 20 with `sink_hold`); 101 proved unreachable | sign-off mutants, `make -f tools/sim.mk proofs` |
| spare cells | every logic cell within 18 um of each kind | 48 groups, 730 cells, worst distance 16.1 um (gates), 14.8 / 14.5 um (`clk` / `pclk` flops) | `make check-spares` |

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
coverage check also runs the interrupt runs of the configuration's extra bench), the
flow through placement with scan, the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed layout, the floorplan and scan check, the
spare-cell check, and the model's tests, and prints a line `N passed, M failed`. From a clean clone with an
empty `HOME` it passed 7 of 7 in 515 s on 15 cores (at commit 3efda54).

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs
the whole sign-off and then the project's own checks (clock trees, SLVT share, strap
shares and top layer, scan shift and four-state reset simulations, views read back, spare
cells). From a clean clone it took 28 min 46 s at commit 706386d (run record "Release
1.3, revision 0x03"). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`
after a change that moves the main figures, and `make signoff ECO_NAME=NAME` signs off a
metal change on its own database and configuration after the release. Other targets:
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`,
`make fill`, `make gds`, `make views`, `make views-check`, `make picture`, `make picture-route`,
`make picture-units`, `make eco-layout ECO_NAME=NAME` (a metal change from `eco/NAME_rtl.patch` and `eco/NAME_tests.patch` on the release's routed database), `make eco-paths ECO_NAME=NAME` (its new paths at SS and FF), `make check-spares` (the spare cells' count, ties and distances on the placed DEF, `STAGE=final` for the routed one), `make unit-report STAGE=place` (each unit's spread and the SRAM and store wires at a stage), `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases), `python3 scripts/power_split.py --signoff build/signoff/full` (the power figure by part).
