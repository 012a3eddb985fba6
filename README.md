# Storksbill-EC

Storksbill-EC is the rate controller and slice entropy coder of one core of a
game-streaming encoder. It takes quantized levels from reconstruction one block row at
a time, codes each slice's rows with three arithmetic-coding engines, keeps a virtual
channel-buffer model, returns each slice's next quantizer within 8 cycles of a row's
last bin, and re-quantizes and re-codes a row that overflows the buffer. It is one
flat block, `sbec`, on ASAP7 with signals on M2 to M7 and nothing above M7, at
800 MHz, with about 50,000 cells and seven 256x64 SRAMs.

![routed layout](doc/images/sbec_routed.png)

Routed layout of release 1.2: the SRAM row along the south edge (the rate controller's
under the `VSS` bump column at x = 40 um, then each engine's pair face to face, packed
against the east edge under its engine), signals on M2 to M7. The specification's
floorplan section has a picture of where each unit lies.

## Status

Release 1.2 and its metal revision 0x02 (ECO 1) are **signed off**. One `make signoff
SIGNOFF_ARGS=--record` from a clean clone with an empty `build/` at commit 1bf090f
rebuilt release 1.2 and signed it off (`SIGNOFF PASS sbec: 28 passed`) with every project
check passing (clock trees, SLVT share, strap shares and top layer, scan shift through
all 16 chains, four-state reset, views read back, spare cells). It then made ECO 1 on
1.2's routed database and signed that off (`SIGNOFF PASS sbec_eco1: 29 passed`, frozen
against 1.2 with no cell added, removed, moved or resized) with every project check
passing on it too (run record "Closing runs, release 1.2 and ECO 1"). The release bars
on the same layouts gave `SIGNOFF PASS sbec: 29 passed` and `SIGNOFF PASS sbec_eco1: 30 passed`, each with the record 17 of 17. The figures below are release 1.2's from that
run unless the row names another run. The RTL of release 1.2 differs from the 1.1 freeze
(570678e) only in the revision field (d0dabea). The core is fixed at 188.838 x 125.820 um
and the die is 195.210 x 130.140 um (1.5:1).

What release 1.2 adds (run record "Release 1.2: spare cells and the revision field"):

* 48 groups of spare cells, 728 cells (1.37% of the logic cells, 94.6 um2, 0.40% of the
  core), every logic cell within 18 um of each kind; `make check-spares` holds it.
* `ID[7:0]` from one tie cell a bit, so that a metal change can set the revision.
* Each engine is placed over its own SRAM pair by a shift between two spreads.

ECO 1 (run record "ECO 1: IRQ_STATUS cleared by a write of 1, on metal only") makes a
write of 1 clear `IRQ_STATUS`, which in release 1.2 cleared only the APB side's copy. It
is a patch in `eco/`, resynthesized onto the spare masters, mapped onto 107 spare cells
and one freed flop in 13 north-west groups, with no cell added, removed or moved, and
187 nets routed again. `ID[7:0]` reads 0x02. The ECO's bench (the failing case, which
fails on 1.2's RTL, and the event sequences) passes on the patched RTL.
Release 1.1 stays at commit 18d2bf3 and 1.0 at d0911c3; the release notes give all.

Nothing is open in `signoff/pending`. Open: ECO 1's scan capture patterns were not made
again; the equivalence checker could not decide the ECO's edited netlist, so sign-off's
equivalence checks are its proof; the north-west spare groups are nearly used up; DRC
ran on sign-off's sampled windows only; every figure that rests on the SRAMs' typical-only
view is an estimate; routed wire rose 4.1% against 1.1; the views read the scan inputs up
to 7.6 ps better than sign-off in hold; control mutant survivors 101 and 105 are not
analysed; engine 1's context file sits west of its SRAM pair.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1.25 ns, 40 ps setup uncertainty, 5% derate | setup slack +68.3 ps (routed, extracted) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +12.1 ps worst (FF, a scan input of the controller); every port +15.7 ps or more | sign-off slack |
| APB clock | 10 ns, asynchronous | met | sign-off slack |
| scan shift | 10 ns on both clocks | met in mode `shift`, worst +262.5 ps at SS | sign-off slack |
| port budgets | 440 ps west, 625 ps east, 4.5 ns APB | met, port register skew 9.4 ps | sign-off sdc, clocks |
| cells | about 50,000 | 51,858 at synthesis, 3 engines, and 728 spare cells placed | sign-off size, `make check-spares` |
| SRAMs | 7 | 7 `fakeram_256x64` | run record "Trial synthesis and the engine count" |
| outline | 1.5:1 landscape, 56%, die area at most 25,405 um2 | die 195.210 x 130.140 um (1.5000:1, 25,404.6 um2), core 188.838 x 125.820 um, 56.0% at the floorplan | sign-off goals, `make check-floorplan` |
| pins | west, east, north as planned; SRAMs south | checked | `make check-floorplan` |
| engines over their SRAM pairs | each engine's cell mean within its pair | 84.7, 114.2 and 154.8 um in pairs from 54.8, 100.4 and 146.0 um (43.4 um wide) | `make check-floorplan` (placement), `make unit-report` |
| SLVT share | at most 32% of cells | 2.2% | `make signoff` |
| M6 / M7 strap tracks | at most 20% each | 19.6% / 17.9% | `make signoff` |
| layers | signals M2 to M7, nothing above M7 | no shape above M7 | sign-off routing, `make signoff` |
| static IR drop | 3% per rail, bumps as the integration notes fix them | VDD 2.30%, VSS 1.83% (release 1.1 at the worst alignments, for information: 6.81% / 2.12% with the bumps 36 um north, 1.79% / 2.27% 25 um east) | sign-off ir; run record "Closing run, release 1.1" |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | sign-off drc, lvs, routing |
| clock trees | skew and insertion | tree skew 42.2 ps, insertion 269.1 ps at SS (clk, 14,743 sinks with 96 spare flops) | `make check-clocks` |
| scan | 16 chains, no crossing of domains | 15 on clk (982 or 983 flops), 1 on pclk (479), each shifted through | `make scan-sim` |
| reset | no control output unknown after reset | none, both resets alone and together | `make reset-sim` |
| hand-off views | read back as integration reads them | budgets counted from the registers' mean clock arrival; no port more than 10 ps better than sign-off (worst +3.9 ps setup at SS, +7.4 ps hold at FF; ECO 1: +3.5 ps, +7.6 ps) | `make views-check`, run record "Hand-off views read back at the top" |
| bin rate | at least 900 per mille | 945 | sign-off bench |
| quantizer latency | at most 8 cycles after a row's last bin | RTL assertion holds in every run | sign-off bench |
| power | 3 mW an SRAM (estimate) | 45.1 mW on the workload at TT, estimate (typical-only SRAM views); clock 4.7 mW | sign-off power |
| wire | (no target) | 358,433 um routed, 4.1% above release 1.1 | sign-off routing |
| coverage | 90% lines and branches | 98.3% lines, 96.5% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | sign-off mutants |
| spare cells | every logic cell within 18 um of each kind | 48 groups, 728 cells, worst distance 16.1 um (gates), 15.5 um (`pclk` flops) | `make check-spares` |
| ECO 1 on metal only | no cell added, removed or moved; base layers kept | 0 / 0 / 0, 187 nets rerouted, 107 spares and 1 freed flop; wire 362,920 um, power 45.1 mW | sign-off frozen and goals on `signoff/sbec_eco1.toml` |
| ECO 1 function | a write of 1 clears `IRQ_STATUS`, no event lost | `irq_clear` passes on the patch, fails on 1.2 at the failing case; sign-off equiv and rtl pass on the ECO layout | `make eco1-bench`, `make eco1-case-on-release`, sign-off |
| ECO 1 project checks | as for the release | clock trees, SLVT share, straps, scan shift, reset (32-cycle `rst_n`) and views read-back pass | `make signoff` (ECO part) |

Figures through the SRAMs (timing, power and drop) rest on a typical-only view that
sign-off derates by 10%, so they are estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `sbec_pkg.sv` sets `NUM_ENGINES` |
| `model/` | bit-exact reference model, decoder, its tests and the case generator |
| `tb/` | self-checking testbench |
| `eco/` | ECO 1's RTL and testbench patches, applied to a copy under `build/eco1` |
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

It runs the sign-off command's lock, design, bench, mutants and coverage checks,
ECO 1's bench (sign-off's design and bench checks on the patched copy, and its interrupt
run in the simulator), the failing case on release 1.2's RTL, the flow through placement
with scan, the equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed layout, the floorplan and scan check, the spare-cell check, and
the model's tests, and prints a line `N passed, M failed`. From a clean clone with an
empty `HOME` it passed 9 of 9 in 494 s on 15 cores (at commit d9802c2).

`make signoff` rebuilds every stage from a clean checkout to GDS and the views, runs
the whole sign-off and then the project's own checks (clock trees, SLVT share, strap
shares and top layer, scan shift and four-state reset simulations, views read back, spare
cells), then does the same for ECO 1 on its own database and configuration. From a clean
clone it took 48 min 36 s at commit 1bf090f (run record "Closing runs, release 1.2 and ECO 1"). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`
after a change that moves the main figures. Other targets:
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`,
`make fill`, `make gds`, `make views`, `make views-check`, `make picture`, `make picture-route`,
`make picture-units`, `make eco1-layout` (ECO 1 from the patches in `eco/` on the release's routed database), `make eco1-paths` (its new paths at SS and FF), `make check-spares` (the spare cells' count, ties and distances on the placed DEF, `STAGE=final` for the routed one), `make unit-report STAGE=place` (each unit's spread and the SRAM and store wires at a stage), `make -f tools/sim.mk sim` (every bench run in both simulators), `python3 model/gen_cases.py` (rewrites the cases).
