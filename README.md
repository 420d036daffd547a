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

<img src="runs/ofec_decoder_routed_eco-t10.png" width="240" alt="routed top level: six engines stacked in a column under a 50 um bump array">

The picture is the routed top of run `eco-t10`: six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and
VSS (blue) alternating.

## Status

Both levels pass their sign-off: `signoff run` gives SIGNOFF PASS for
`ofec_engine` (run `eco-e15k`, 28 checks) and for `ofec_decoder` (run
`eco-t10`, 29 checks, drc and `levels` included), each recorded with
`--record` in `runs/signoff.csv`. The block is not released yet: the
project's own checks still miss the flat core-domain skew, the top's
hold-buffer share and the scan wiring, the decoder misses its BER threshold,
and `make signoff` has not been run from a clean checkout to its end.

The engine is the routed `e15` with three post-route ECO passes, each timed
on sign-off's own parasitics (`runs/engine-eco-e15.rst`). Pass 1 (`eco-e15h`)
re-drives the late port leaf, splits slow clock leaves by place, moves the
driver on the worst VSS node and repairs slew and hold, routing every wire
again. Pass 2 (`eco-e15j`) repairs the hold misses that pass 1's new wires
left, with the clock nets' wires kept. Pass 3 (`eco-e15k`) only swaps
threshold voltages (12 cells), so no wire moves, and closes the last two
port paths: setup +8.4 ps at SS and hold +2.35 ps at FF. The top `eco-t10` is
the top's ECO on `route-t8` with `eco-e15k`'s views and GDS
(`runs/top-t10.rst`): setup +37.8 ps at SS, hold +4.6 ps at FF in every
mode. Flat timing of the top with six engines (`flat-t10`) meets setup and
hold in every mode at SS and FF, but its core-domain skew is 150.1 ps at SS
and 120.3 ps at FF against 100, the engine's own register spread (144.8 ps).
Figures name their run, and `runs/runs.rst` lists the runs with their
commits; they come from the flow of commit `2b44f0d` and the commit that
records them.

The RTL is frozen at commit `76b76af`: commits `9dd34b5` and `5fa25da`
changed it since, each with its reason from the top's gate-level runs.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, engine / top | SIGNOFF PASS | SIGNOFF PASS (28 checks) / SIGNOFF PASS (29 checks) | `eco-e15k`, `eco-t10` |
| throughput of the sustained workload | 16,000 Mb/s | 16,000 Mb/s | bench `test=workload` |
| testbench, 12 runs against the model | all pass | 12 of 12 pass, both levels | `make bench`, `make bench-engine` |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 with the BIST fault bench (17 of 20 without) | `make mutants` |
| mutants caught, engine (all / control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make mutants` |
| line and branch coverage, top / engine | 90%, 90% | 99.7%, 98.9% / 99.3%, 99.6% | sign-off of `eco-t10`, `eco-e15k` |
| pipeline cells, estimate about 157,000 | (plan) | synthesis: 6 x 32,327 engine cells and 2,391 of the top's own, 196,353; after layout: 6 x 39,734 and 5,897, 244,301 | `e11`, `route-t6` |
| engine outline | at most 29,750 um2 | 361.8 x 81.0 um, 29,306 um2 | `e15` |
| block outline | at most 217,000 um2 | 384.048 x 557.28 um, 214,022 um2 | `eco-t10` |
| engine setup slack, SS with OCV | 0 | met, +8.4 ps (sign-off; `eco-e15j`: -8.2) | `eco-e15k` |
| engine hold slack, every corner | 0 | met, +2.35 ps at FF, +13.9 ps at TT, +20.7 ps at SS (sign-off; `eco-e15h`: -18.5 ps at FF) | `eco-e15k` |
| engine port registers from the mean | 50 ps | none over, worst 41.9 ps (`e15`: 11 over, 80.6 ps) | `eco-e15k` |
| top setup / hold slack, own paths | 0 | setup +37.8 ps at SS, hold +4.6 ps at FF, every mode (sign-off on the views) | `eco-t10` |
| every mode at SS and FF, flat timing | 0 | met: setup +13.2 ps, hold +23.6 ps at SS and +4.6 ps at FF (`flat-t9`: -17.2 ps at FF within the engines) | `flat-t10` |
| skew over the core domain, flat | 100 ps | 150.1 ps at SS, 120.3 ps at FF, not met (the engine's own register spread; `flat-t6b`: 361.2 / 235.4) | `flat-t10` |
| engine register arrivals, SS | 50 ps spread (plan) | 395.6 to 540.4 ps, 144.8 ps, not met (72.8% of the registers within a 50 ps band) | `eco-e15k` |
| clock pins over 60 ps at TT, engine / top | none | none (worst 54.6 ps; `e15`: 11, 99.8 ps) / none (worst 42.5 ps) | `eco-e15k`, `eco-t10` |
| slew over 320 ps at SS, engine / top | none | none (worst 272 ps; `e15`: 6 pins, 536 ps) / none | `eco-e15k`, `eco-t10` |
| engine utilization (cells, taps, banks) | 48% | 48.9% routed | `eco-e15k` |
| channels between engines | at most 10 um | 9.72 um | `eco-t10` |
| SLVT share, engine / top | at most 28% | 12.0% / 5.5% | `eco-e15k`, `eco-t10` |
| hold-buffer area, engine / top | under 8% | 6.95% / 11.14%, top not met (`eco-t8`: 11.79%) | `eco-e15k`, `eco-t10` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `eco-t10` |
| scan wiring, engine / block | under 5% | 5.41% / 6.14% of routed length, not met | `eco-e15k`, `eco-t10` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `eco-t10` with `eco-e15k` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `eco-t10` with `eco-e15k` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW of bank accesses; the engines in all, 229 mW against 341 mW at TT | `own-p1`, again on `eco-e15k` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.387% / 0.428% (sign-off; `e15`: VSS 0.661%) | `eco-e15k` |
| top routing rules and drc | none | 0; drc pass | `eco-t10` |
| top static IR drop, VDD / VSS | 1.8% | 0.484% / 0.423% (sign-off) | `eco-t10` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench and mutant figures were read again by both sign-off runs on the RTL
and testbench of commit `2b44f0d`, with the same results as the top's figures
from commit `9dd34b5` and the engine's from `76b76af`; the top's
control draw with the BIST fault bench from commit `34e6121`; the BER figures
come from the model of `a289128`. The cell counts are those of the engine
that `route-t6` places (`e11`) and of `route-t6`'s own synthesis and layout.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from committed files; SIGNOFF PASS
of the engine (`eco-e15k`) and of the top on its views (`eco-t10`), drc and
`levels` included, each recorded in `runs/signoff.csv`; flat setup and hold
in every mode at SS and FF (`flat-t10`); the hand-off views (`make views`),
the scan chain definitions checked by the scan shift of the final netlists,
and the BIST hand-off with clean banks and stuck cells at four places, each
rebuilt on `eco-t10` with `eco-e15k`; the integration notes; the project's
own checks, each seen to fail on a broken input; the scan paths' exceptions
with their proof (`scripts/scan_select.tcl`).

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- Flat core-domain skew is 150.1 ps at SS and 120.3 ps at FF against 100
  (`flat-t10`): the engine's own register spread (144.8 ps at SS, from the
  Chase magnitude registers to the collars' compare registers) against the
  plan's 50 ps. Closing it needs a new clock tree in the engine.
- Hold buffers are 11.14% of the top's own cell area against 8% (`eco-t10`):
  656 on strings from the block's input ports (49.1 um2) and 572 at scan
  inputs (42.2 um2), most of them where the input stage's chain hops between
  its entries' gated clock domains. Most were inserted on estimates before
  routing: the trial `eco-t12`, which takes surplus ones out in the ECO,
  reads 7.67% but has not been through sign-off (`runs/top-t10.rst`). The scan wiring is 6.14% of the block and 5.41%
  of the engine against 5%, and the engine's scan pins are not yet aligned
  between engines.
- Release 1.0 is not made: the full `make signoff` from a clean checkout
  (the engine with its three ECO passes, the top and its ECO, then both
  sign-off runs) takes longer than one session on this machine and has not
  been run to its end. The signed-off pair was built stage by stage from
  committed scripts; the top's routed database `route-t8` was made on the
  views of the earlier engine `e15`.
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
| `make engine-clock-arrivals` | the engine's register clock arrivals at SS, TT and FF: spread, share within 50 ps, banks, earliest and latest registers (`ENGINE_ARRIVALS_STAGE=`, 6_final by default) |
| `make top-place-repair top-cts top-global-route top-route top-final` | the top, stage by stage, on the engine views |
| `make top-picture TOP_PICTURE_STAGE=6_final`, `make engine-picture` | layout pictures of the top's release and the engine's |
| `make sims`, `make sims-breaks` | four-state, scan shift, memory BIST and BIST power runs, and each on its broken input |
| `make engine-targets top-targets`, `make layout-targets-break` | utilization, SLVT, hold buffers, chains, scan wiring, channels, and the negative tests |
| `make flat-timing`, `make flat-timing-break` | flat timing of the top with six engines, every mode at SS and FF |
| `make scan-select`, `make scan-select-break` | the proof behind the scan exceptions on both levels' layouts, and its negative test |
| `make top-eco`, `make top-segments-break` | the top's post-route ECO in the flow variant `eco`, whose result is the top's release, and the negative test of the grid step's supply segment check |
| `make views`, `make views-break` | the hand-off views of both levels from the routed databases, and the negative tests of their check |
| `make scan-definitions`, `make scan-definitions-check`, `make scan-definitions-break` | the block's scan chain definitions (chain file and DEF SCANCHAINS), their check by the scan shift of the final netlists, and its negative tests |
| `make bist-handoff` | memory BIST on the final netlists: clean banks and stuck cells at four places, and the negative tests |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and every own check |

`build/` is where every result goes; make it a link to a folder outside the
checkout.
