# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![placed layout](doc/images/sbec_placed.png)

Placed layout of commit e3c9293: the SRAM row on the south edge (rate controller's,
then each engine's pair), standard cells at 62% of the core after scan and placement.

## Status

The design is **not signed off**. The full-size RTL passes every testbench run against
the reference model, and the trial layout is placed with scan at 1.25 ns. The clock
tree, routing, GDS and the full sign-off run are the next work. Figures below come
from commit e3c9293 unless the row says otherwise; runs/ has the records.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup WNS -49.8 ps, TNS -996 ps (placed, ideal clocks) | runs/trial_placement.rst |
| hold at SS and FF | 8 ps uncertainty | +16.7 ps at SS (placed); FF not yet timed | runs/trial_placement.rst |
| APB clock | 10 ns, asynchronous | met at placement | runs/trial_placement.rst |
| scan shift | 10 ns on both clocks | constraints pass the early sign-off; not timed on a layout | `make early` |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | constraints pass the early sign-off | `make early` |
| cells | about 50,000 | 50,523 at synthesis, 3 engines | runs/trial_synthesis.rst |
| SRAMs | 7 | 7 `fakeram_256x64` | runs/trial_synthesis.rst |
| outline | 1.5:1 landscape, 56% | core 188.46 x 125.55 um, 56.0% | `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| SLVT share | at most 32% of cells | 2.0% (placed) | placed netlist |
| M6 / M7 strap tracks | at most 20% each | 15.6% / 10.5% | `make pdn` |
| bin rate | at least 900 per mille | 945 | sign-off bench check, commit 04292c2 |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | bench |
| static IR drop | 3% per rail | not yet run | open |
| DRC, LVS, routing, antennas | clean | not yet run | open |
| mutants | 85% of 30, 70% of 20 control | 22 of 30, 16 of 20 | runs/bench_bringup.rst |
| coverage | 90% lines and branches at RTL freeze | not yet measured | open |

Open items stand in `signoff/pending`, each with its figure.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `sbec_pkg.sv` sets `NUM_ENGINES` |
| `model/` | bit-exact reference model, decoder, its tests and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | testbench cases written by `model/gen_cases.py`, and the floorplan check's bad case |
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
`tools/README.rst`, OpenROAD for the picture, Verilator, and the ASAP7 platform under
`$FLOW_HOME`. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the flow through
placement with scan, the equivalence proof of the placed netlist against the RTL, the
early sign-off on the placed layout, the floorplan and scan check, and the model's
tests, and prints a line `N passed, M failed`.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make picture`, `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases).
