# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![routed layout](doc/images/sbec_routed.png)

Routed layout: the SRAM row along the south edge (rate controller's, then each
engine's pair back to back), the three engines above their pairs, signals on M2 to M7.

## Status

The design is **not signed off**: the whole sign-off run reads SIGNOFF OPEN, with the
mutants check one mutant short and listed in `signoff/pending`. Every other check
passes in both modes at SS, TT and FF, and the project's own checks pass. The RTL is
frozen at commit 570678e; the core outline is fixed at 188.838 x 125.820 um (die
192.294 x 130.140 um). Figures below come from the full sign-off run recorded in
`runs/signoff.csv` unless the row says otherwise; runs/ has the records.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup slack +92.8 ps (routed, extracted) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +10.8 ps worst (FF) | sign-off slack |
| APB clock | 10 ns, asynchronous | met | sign-off slack |
| scan shift | 10 ns on both clocks | met in mode `shift` | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | met, port skew 8.9 ps | sign-off sdc, clocks |
| cells | about 50,000 | 51,781 at synthesis, 3 engines | sign-off size |
| SRAMs | 7 | 7 `fakeram_256x64` | runs/trial_synthesis.rst |
| outline | 1.5:1 landscape, 56% | core 188.838 x 125.820 um, 56.0% at the floorplan | `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| SLVT share | at most 32% of cells | 2.6% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 2.34%, VSS 2.79% (6.67% / 3.21% at the worst alignment, for information) | sign-off ir; runs/first_full_pass.rst |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew and insertion | skew 21.9 ps at the registers (sign-off); tree skew 39.0 ps, insertion 278 ps at SS | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 15 on clk (975-976 flops), 1 on pclk (471), each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | `make reset-sim` |
| bin rate | at least 900 per mille | 945 | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | sign-off bench |
| power | 3 mW an SRAM (estimate) | 44.8 mW on the workload at TT, estimate (typical-only SRAM views) | sign-off power |
| coverage | 90% lines and branches | 98.3% lines, 96.5% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 25 of 30 (open), 18 of 20 | sign-off mutants |

Figures through the SRAMs (timing, power and drop) rest on a typical-only view that
sign-off derates by 10%, so they are estimates. Open items stand in
`signoff/pending`, each with its figure.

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

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs
the whole sign-off and then the project's own checks (clock trees, SLVT share, strap
shares and top layer, scan shift and four-state reset simulations). Other targets:
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`,
`make fill`, `make gds`, `make views`, `make picture`, `make picture-route`, `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases).
