# Open FEC decoder pipeline

One soft-decision decoding pipeline for the Open FEC code of ITU-T G.709.6, for
a coherent DSP in ASAP7 at 1.0 GHz. It takes 16 six-bit soft values per cycle
from the demapper, runs six identical iteration engines (`ofec_engine`, hardened
once and placed six times) and hands 16 hard decisions per cycle with per-block
flip counts to the framer, 16 Gb/s in all. Each engine holds a three-block
window in twelve `fakeram_256x64` banks and decodes one extended BCH(256,239)
component codeword every 8 cycles with a Chase decoder. The top
(`ofec_decoder`) adds framing, a configuration ring, an IEEE 1149.1 TAP and
memory BIST for the 72 banks.

<img src="runs/ofec_decoder_routed_eco-t14v.png" width="240" alt="routed top level: six engines stacked in a column under a 50 um bump array">

The picture is the routed top of run `eco-t14v`, the release: six engines
stacked from the bottom, the top's logic in the bottom strip, the left margin
and the top strip, the core clock trunk (orange) and the bump array with VDD
(red) and VSS (blue) alternating.

## Status

Both levels were laid out again from a clean build folder at commits
`f4b5488` (engine) and `553294f` (the top's flow), after the BIST status
was made to survive a core reset and the bist mode was made to time the BIST
select registers (`runs/release-13.rst`). The top's ECO and swap pass then
ran again at commit `bc81983` on engine views whose input checks now carry
the constraints' derates, with surplus hold buffers taken out
(`runs/top-t14.rst`). `signoff run` gives SIGNOFF PASS
for `ofec_engine` (run `eco-e16c`, 28 checks) and for `ofec_decoder`
(run `eco-t14v`, 29 checks, drc and `levels` included), each recorded
with `--record` in `runs/signoff.csv`. Flat timing of the top with six
engines (`flat-t14`) meets setup and hold in every mode. The block is not
released: the flat core-domain skew and the scan wiring miss their targets,
and the decoder misses its BER threshold.

The engine `e16` and its three ECO passes (`eco-e16a`, `eco-e16b`,
`eco-e16c`) repeat `e15` and `eco-e15h`, `eco-e15j` and `eco-e15k`, with the
same readings wherever the earlier records give one, and the third pass, now
timed in bist, swaps the same 12 cells (setup +8.4 ps at SS, hold +2.35 ps
at FF). In bist mode the BIST select registers now launch timed paths: the
worst is +49.2 ps of setup at SS and +6.1 ps of hold at FF
(`make engine-bist-paths`). The top `route-t13` was routed on `e16`'s views.
Its first ECO and swap pass (`eco-t13`, `eco-t13v`) signed off, but flat
timing (`flat-t13`) missed setup by 16.9 ps on the core reset into engine 5,
which the top read as met on the engine's views: `write_timing_model` leaves
derates out, and a top derates a view's delay arcs but not its checks. The
views' input checks now carry the derates (up to 32.7 ps at SS), and a swap
pass on them (`eco-t13w`) met setup at +9.1 ps both on the views and flat.
The release `eco-t14` / `eco-t14v` runs the ECO again on `route-t13` with the
corrected views, taking out 479 hold buffers whose paths had 4 ps to spare:
the top's hold-buffer share falls from 10.68% to 6.76%, and its worst hold
margin from +4.9 to +0.9 ps (FF, scan modes). Figures name their run, and
`runs/runs.rst` lists the runs with their commits.

The RTL is frozen at commit `76b76af`: commits `9dd34b5`, `5fa25da` and
`4d1f969` changed it since, the first two with their reason from the top's
gate-level runs and the third for the BIST status read across a core reset,
with the fault bench's test that fails before it.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, engine / top | SIGNOFF PASS | SIGNOFF PASS (28 checks) / SIGNOFF PASS (29 checks) | `eco-e16c`, `eco-t14v` |
| throughput of the sustained workload | 16,000 Mb/s | 16,000 Mb/s | bench `test=workload` |
| testbench, 12 runs against the model | all pass | 12 of 12 pass, both levels | `make bench`, `make bench-engine` |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 by the design's own bench | `bench-c1` (as in the sign-off of `eco-t14v`) |
| mutants caught, engine (all / control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make mutants` |
| line and branch coverage, top / engine | 90%, 90% | 99.0%, 98.6% by the top's own bench / 99.3%, 99.6% | `bench-c1` (as in the sign-off of `eco-t14v`), `eco-e15k` |
| pipeline cells, estimate about 157,000 | (plan) | synthesis: 6 x 32,327 engine cells and 2,391 of the top's own, 196,353; after layout: 6 x 39,734 and 5,897, 244,301 | `e11`, `route-t6` |
| engine outline | at most 29,750 um2 | 361.8 x 81.0 um, 29,306 um2 | `e15` |
| block outline | at most 217,000 um2 | 384.048 x 557.28 um, 214,022 um2 | `eco-t14v` |
| engine setup slack, SS with OCV | 0 | met, +8.4 ps in every mode at speed (sign-off; `eco-e16b`: -8.3) | `eco-e16c` |
| engine hold slack, every corner | 0 | met, +2.35 ps at FF, +13.9 ps at TT, +20.7 ps at SS (sign-off; `eco-e16a`: -18.5 ps at FF) | `eco-e16c` |
| BIST select registers in bist mode, engine | timed, 0 | 3 registers, 1,979 endpoints: setup +49.2 ps at SS, hold +6.1 ps at FF (untimed before) | `eco-e16c` |
| engine port registers from the mean | 50 ps | none over, worst 41.9 ps (`e15`: 11 over, 80.6 ps) | `eco-e15k` |
| top setup / hold slack, own paths | 0 | setup +7.2 ps at SS, hold +0.9 ps at FF, every mode (sign-off on the views with derated checks; `eco-t13w`: +9.1 / +4.9 ps with the hold buffers kept) | `eco-t14v` |
| every mode at SS and FF, flat timing | 0 | setup +8.9 ps at SS, hold +9.3 ps at SS and +0.9 ps at FF (`flat-t13`: setup -16.9 ps on the core reset into engine 5) | `flat-t14` |
| skew over the core domain, flat | 100 ps | 151.2 ps at SS, 120.3 ps at FF, not met (the engine's own register spread; `flat-t10`: 150.1 / 120.3) | `flat-t14` |
| engine register arrivals, SS | 50 ps spread (plan) | 395.6 to 540.4 ps, 144.8 ps, not met (72.8% of the registers within a 50 ps band) | `eco-e15k` |
| clock pins over 60 ps at TT, engine / top | none | none (worst 54.6 ps; `e15`: 11, 99.8 ps) / none (`eco-t13v`: worst 39.9 ps) | `eco-e16c`, `eco-t14v` |
| slew over 320 ps at SS, engine / top | none | none (worst 272 ps in `eco-e15k`; `e15`: 6 pins, 536 ps) / none | `eco-e16c`, `eco-t14v` |
| engine utilization (cells, taps, banks) | 48% | 48.9% routed | `eco-e16c` |
| channels between engines | at most 10 um | 9.72 um | `eco-t14v` |
| SLVT share, engine / top | at most 28% | 12.0% / 6.2% | `eco-e16c`, `eco-t14v` |
| hold-buffer area, engine / top | under 8% | 6.95% / 6.76% (`eco-t13w`: 10.68%) | `eco-e16c`, `eco-t14v` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `eco-t14v` |
| scan wiring, engine / block | under 5% | 5.41% / 6.16% of routed length, not met | `eco-e16c`, `eco-t14v` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `eco-t14v` with `eco-e16c` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `eco-t14v` with `eco-e16c` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW of bank accesses; the engines in all, 229 mW against 341 mW at TT | `own-p1`, again on `eco-e16c` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.387% / 0.428% (sign-off; `e15`: VSS 0.661%); worst 0.428% again in `eco-e16c` | `eco-e15k` |
| top routing rules and drc | none | 0; drc pass (437 of 2,184 windows) | `eco-t14v` |
| top static IR drop, worst rail | 1.8% | 0.48% on VSS, 0.44% on VDD (sign-off; `eco-t13w`: 0.426%) | `eco-t14v` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The engine's bench, coverage and mutant figures were read by the sign-off
run of `eco-e16c` on the RTL and testbench of commit `f4b5488`. The top's
testbench of commit `19ae7d1` requires a complete BIST pass to hold
`dm_ready` low for exactly 15,441 cycles, where it accepted 15,360 to 15,465
(`runs/mutants.rst`, *BIST controller's end clear*). Run `bench-c1`
(`signoff run --only lock,design,bench,mutants,coverage` on that commit, whose
RTL is that of `f4b5488`) read the top's bench, coverage and mutant figures
again, the same as the sign-off of `eco-t14v`. The sign-off of `eco-t14v`
ran its gate-level simulations with the earlier bench, and the new bench has
not yet been run on those netlists. The BER
figures come from the model of `a289128`. The cell counts are those of the engine that `route-t6` places
(`e11`) and of `route-t6`'s own synthesis and layout.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from committed files in a clean
build folder; SIGNOFF PASS of the engine (`eco-e16c`) and of the top on its
views (`eco-t14v`), drc and `levels` included, each recorded in
`runs/signoff.csv`; flat setup and hold of the top with six engines in every
mode (`flat-t14`); the top's hold-buffer share; the BIST select registers
timed in bist mode (`make engine-bist-paths`); the hand-off views
(`make views`), whose input checks now carry the derates, the scan chain
definitions checked by the scan shift of the final netlists, and the BIST
hand-off with clean banks and stuck cells at four places, each rebuilt on
`eco-t14v` with `eco-e16c`; four-state, scan shift and BIST power runs on
the same pair; the integration notes; the project's own
checks, each seen to fail on a broken input; the scan paths' exceptions with
their proof (`scripts/scan_select.tcl`).

Open:
- Flat core-domain skew is 151.2 ps at SS and 120.3 ps at FF against 100
  (`flat-t14`): the engine's own register spread (144.8 ps at SS, from the
  Chase magnitude registers to the collars' compare registers) against the
  plan's 50 ps. Closing it needs a new clock tree in the engine. The flat
  timing script fails on this alone.
- The top's worst hold margin is +0.9 ps at FF in the scan modes, on the
  scan input of `u_input_stage.port_llr[52]`, both in sign-off on the views
  and flat (`eco-t14v`, `flat-t14`). It meets, but thinly: taking the
  surplus hold buffers out cost 4 ps of margin there. The swap pass times
  func alone, so it does not see this scan-input path, and it ran out of its
  40-cell budget while still mending input-stage hold in func.
- The scan wiring is 6.16% of the block and 5.41% of the engine against 5%
  (`eco-t14v`, `eco-e16c`), and the engine's scan pins are not yet aligned
  between engines.
- A hand-off view's delay arc holds the latest path of each edge, and a
  reader's hold check uses it for the earliest path too (on the engine's
  `win_out_valid` at SS, about 526 ps against 508 ps for a falling edge,
  without derates). The top's flat timing stands in for the views there
  (*Hand-off views*).
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- Release 1.0 is not made. The layout was rebuilt stage by stage from a clean
  build folder with the committed targets (engine chain, views, top flow, top
  ECO and swap pass), but `make signoff` itself has not been run end to end
  in one command; the top's routed database `route-t13` was made on the
  views of `e16`, before the engine's ECO passes and before the views'
  checks carried the derates.
- Five mutants survive, three in the engine and two in the top, none of which
  changes a port in a way the specification rules out (`runs/mutants.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog of both levels |
| `sim/` | simulation model of the bank macro (it overwrites on a write) |
| `model/` | Python reference model, map checks, BER run, case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit tests, own gate-level and four-state runs (`tests/gate`) |
| `constraints/` | SDC of each level, every mode |
| `flow/` | OpenROAD flow settings and hook scripts of both levels |
| `scripts/` | CI driver, sign-off driver, floorplan and scan target check, layout targets, flat timing |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs
the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with numpy, all
as installed on the `chip` machine. The project's own checks stand beside it for what it does not measure; they sign nothing off. `.ci/run` installs Icarus Verilog, make and
numpy if they are missing and fails if any other tool is absent.

## Commands

| command | what it does |
|---|---|
| `make test` | everything CI runs (the test command; about 21 minutes on 15 cores) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the top-level testbench through `signoff run --only lock,design,bench` |
| `make mutants` | testbench and mutants at both levels |
| `make engine-final`, `make engine-release`, `make engine-eco` | the routed engine; the release (three ECO passes, each on sign-off's parasitics of the database before it: `engine-eco-pass1` in the flow variant `eco`, `engine-eco-pass2` in `eco2`, then the threshold-voltage swap pass in `eco3`); a trial ECO in a variant of its own (`ENGINE_ECO_VARIANT=`, `ENGINE_ECO_BASE=`, `ENGINE_ECO_SCRIPT=`, `ENGINE_ECO_MARGINS=`, each rule stated in `flow/flow.mk`), judged with `-D results=` |
| `make engine-bist-paths`, `make engine-bist-paths-break` | the paths that the BIST select registers launch, timed in bist mode on the engine sign-off's parasitics, and the negative test that holds them constant |
| `make engine-clock-arrivals` | the engine's register clock arrivals at SS, TT and FF: spread, share within 50 ps, banks, earliest and latest registers (`ENGINE_ARRIVALS_STAGE=`, 6_final by default) |
| `make top-place-repair top-cts top-global-route top-route top-final` | the top, stage by stage, on the engine views |
| `make top-picture TOP_PICTURE_STAGE=6_final`, `make engine-picture` | layout pictures of the top's release and the engine's |
| `make sims`, `make sims-breaks` | four-state, scan shift, memory BIST and BIST power runs, and each on its broken input |
| `make engine-targets top-targets`, `make layout-targets-break` | utilization, SLVT, hold buffers, chains, scan wiring, channels, and the negative tests |
| `make flat-timing`, `make flat-timing-break` | flat timing of the top with six engines, every mode at SS and FF |
| `make scan-select`, `make scan-select-break` | the proof behind the scan exceptions on both levels' layouts, and its negative test |
| `make top-eco`, `make top-segments-break` | the top's post-route ECO in the flow variant `eco`, sign-off's extraction of it and the threshold-voltage swap pass in `eco2`, whose result is the top's release, and the negative test of the grid step's supply segment check |
| `make views`, `make views-break` | the hand-off views of both levels from the routed databases, and the negative tests of their check |
| `make scan-definitions`, `make scan-definitions-check`, `make scan-definitions-break` | the block's scan chain definitions (chain file and DEF SCANCHAINS), their check by the scan shift of the final netlists, and its negative tests |
| `make bist-handoff` | memory BIST on the final netlists: clean banks and stuck cells at four places, and the negative tests |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and every own check |

`build/` is where every result goes; make it a link to a folder outside the
checkout.
