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

<img src="runs/ofec_decoder_routed_t8.png" width="240" alt="routed top level: six engines stacked in a column under a 50 um bump array">

The picture is the routed top of run `eco-t8`: six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and
VSS (blue) alternating.

## Status

Nothing is signed off. Both levels are routed to GDS by make from committed
files, and every check has run on their layouts. The current pair is the
engine of run `e15` (`runs/engine-e15.rst`, engine flow of `66abbeb`) and
the top of run `eco-t8` (`runs/top-t8.rst`: `route-t8` and its post-route
ECO, flow of `7a223a9` and `c15f877`, on `e15`'s routed views), read by
sign-off on each level and by flat timing (`flat-t8`). Figures name their
run, and `runs/runs.rst` lists the runs with their commits.

The top passes every check of its sign-off but `levels`, which waits for the
engine's own sign-off, and `record`, which is written once a level passes:
setup +31.2 ps at SS and hold +7.4 ps at FF in every mode, no clock pin over
60 ps at TT (worst 47.8 ps), no slew over 320 ps, the routing rules, drc,
lvs, IR drop (0.487%), equiv, rtl, gatesim, mutants and coverage. Two fixes
brought it there from `route-t7`: M7 is kept off the engines' M6
obstruction edges, where the router had left one short, and both ECO stages
read the SDC after the routed parasitics, since its port budgets count from
the registers' mean clock arrival as it is read (the ECO had read hold
38 ps worse than sign-off).

`e15` misses four sign-off checks: hold at FF by 14.7 ps (90 endpoints: the
late port register `in_data[4]` and the banks' write data), port skew on 11
of 196 registers (`in_data[0]` to `in_data[10]` on one late leaf, 80.6 ps),
clock slew on 11 pins (99.8 ps at TT), slew on 6 pins (536 ps) and the VSS
drop (0.661% against 0.6%). The engine's post-route ECO now times the
database as sign-off does (`ECO_SPEF_DIR`: its first reading equals
sign-off's, +9.5 ps setup and -15.1 ps hold), moves the late leaf onto an
earlier net and can route only the nets it changes. Neither of its runs
gives a better engine (`runs/engine-eco-e15.rst`): routing only the changed
nets stalled at 2,112 violations (`eco-e15c`), and routing every wire again
(`eco-e15d`) undid the repair (setup -12.8 ps, hold -31.4 ps at FF, 26 slew
pins) while the leaf move put `in_data[0..10]` 85 ps early, so `e15` stays
the engine. Flat timing meets setup in every
mode at SS and FF and hold at SS; at FF it misses hold by 14.3 ps at 438
endpoints, all within the engines (73 in each, e15's own), none between the
levels. Flat core-domain skew is 150.2 ps at SS and 120.0 ps at FF, the
engine's own register spread (144.8 ps at SS).

The RTL is frozen at commit `76b76af`: commits `9dd34b5` and `5fa25da`
changed it since, each with its reason from the top's gate-level runs.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload | 16,000 Mb/s | 16,000 Mb/s | bench `test=workload` |
| testbench, 12 runs against the model | all pass | 12 of 12 pass, both levels | `make bench`, `make bench-engine` |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 with the BIST fault bench (17 of 20 without) | `make mutants` |
| mutants caught, engine (all / control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make mutants` |
| line and branch coverage, top / engine | 90%, 90% | 99.0%, 98.6% / 99.3%, 99.6% | `signoff --only coverage` |
| pipeline cells, estimate about 157,000 | (plan) | synthesis: 6 x 32,327 engine cells and 2,391 of the top's own, 196,353; after layout: 6 x 39,734 and 5,897, 244,301 | `e11`, `route-t6` |
| engine outline | at most 29,750 um2 | 361.8 x 81.0 um, 29,306 um2 | `e15` |
| block outline | at most 217,000 um2 | 384.048 x 557.28 um, 214,022 um2 | `eco-t8` |
| engine setup slack, SS with OCV | 0 | met, +9.5 ps (sign-off) | `e15` |
| engine hold slack, every corner | 0 | met at SS and TT, -14.7 ps at FF, 90 endpoints (sign-off; `e12`: -41.0 ps) | `e15` |
| engine port registers from the mean | 50 ps | 11 of 196 over, 80.6 ps (`in_data[8]`; `e12`: 1, 123.6 ps) | `e15` |
| top setup / hold slack, own paths | 0 | setup +31.2 ps at SS, hold +7.4 ps at FF, every mode (sign-off on the views; `route-t7`: +36.6 / +2.4 ps) | `eco-t8` |
| every mode at SS and FF, flat timing | 0 | setup met (+14.2 ps); hold met at SS (+23.2 ps), -14.3 ps at FF at 438 endpoints, all within the engines (73 in each), none between the levels | `flat-t8` |
| skew over the core domain, flat | 100 ps | 150.2 ps at SS, 120.0 ps at FF (the engine's own register spread; `flat-t6b`: 361.2 / 235.4) | `flat-t8` |
| engine register arrivals, SS | 50 ps spread (plan) | 395.5 to 540.3 ps, 144.8 ps (71% of the registers within a 50 ps band; `e12`: 358 to 558 ps) | `e15` |
| clock pins over 60 ps at TT, engine / top | none | 11 (99.8 ps) / none (worst 47.8 ps; `route-t7`: 14, 76.2 ps) | `e15`, `eco-t8` |
| slew over 320 ps at SS, engine / top | none | 6 pins (536 ps) / none (`route-t7`: 2 pins, 382 ps) | `e15`, `eco-t8` |
| engine utilization (cells, taps, banks) | 48% | 48.8% routed | `e15` |
| channels between engines | at most 10 um | 9.72 um | `eco-t8` |
| SLVT share, engine / top | at most 28% | 12.1% / 5.4% | `e15`, `eco-t8` |
| hold-buffer area, engine / top | under 8% | 6.72% / 11.79% (`route-t7` before its ECO: 10.46%) | `e15`, `eco-t8` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `eco-t8` |
| scan wiring, engine / block | under 5% | 5.40% / 6.13% of routed length | `e15`, `eco-t8` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `eco-t8` with `e15` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `eco-t8` with `e15` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1`, again on `e11` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | met / 0.661% (sign-off; `e12`: 0.667% / 0.706%) | `e15` |
| top routing rules and drc | none | 0 (`route-t7`: one M6 short); drc pass | `eco-t8` |
| top static IR drop, VDD / VSS | 1.8% | 0.487% / 0.426% (sign-off) | `eco-t8` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures of the top come from the RTL and
testbench of commit `9dd34b5`, the engine's from `76b76af`, and the top's
control draw with the BIST fault bench from commit `34e6121`; the BER figures
come from the model of `a289128`. The cell counts are those of the engine
that `route-t6` places (`e11`) and of `route-t6`'s own synthesis and layout.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from committed files with a full
sign-off run each; the top's own sign-off in every check but `levels` (the
engine's), drc included (`eco-t8`); the top balanced to the engines'
register insertion, with flat setup met at SS and FF and no flat miss
between the levels (`flat-t8`); the hand-off views (`make views`), the scan
chain definitions checked against the final netlists and the BIST hand-off
with stuck cells at four places, each rebuilt on `eco-t8` with `e15`; the
integration notes; the project's own checks, each seen to fail on a broken
input; the scan paths' exceptions with their proof
(`scripts/scan_select.tcl`).

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- The engine `e15` misses hold at FF by 14.7 ps (90 endpoints), port skew on
  11 registers (80.6 ps), clock slew on 11 pins (99.8 ps), slew on 6 pins
  (536 ps) and the VSS drop (0.661% against 0.6%); the top's `levels` check
  therefore stays open. The engine's post-route ECO has not yet given a
  better engine (`eco-e15c`, `eco-e15d`, `runs/engine-eco-e15.rst`).
- Flat hold at FF misses by 14.3 ps at 438 endpoints, all within the engines
  (`flat-t8`), and flat core-domain skew is 150.2 ps at SS and 120.0 ps at
  FF against 100: the engine's own register spread (144.8 ps at SS in
  `e15`), from a tree finish that judges on placement estimates 110 ps early.
- Hold buffers are 11.79% of the top's own cell area against 8% (10.46%
  before its ECO), and the scan wiring is 6.13% of the block and 5.40% of
  the engine against 5%. The engine's scan pins are not yet aligned between
  engines.
- Release 1.0 is not made: the full `make signoff` from a clean checkout
  (engine, top and its ECO, then both sign-off runs) takes longer than one
  session on this machine and has not been run to its end.
- Five mutants survive, three in the engine and two in the top, none of which
  can change a port (`runs/mutants.rst`).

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
| `make engine-final`, `make engine-eco` | the engine to GDS (the release), and its post-route ECO in the flow variant `eco`, or another with `ENGINE_ECO_VARIANT=` (judged with `-D results=`); in `ENGINE_ECO_MARGINS`, `ECO_SPEF_DIR=` times it on sign-off's parasitics (`signoff run signoff/ofec_engine.toml --only parasitics`), `ECO_ROUTE=changed` routes only the changed nets and `ECO_PORT_LEAVES=1` moves the leaves of late port registers |
| `make engine-clock-arrivals` | the engine's register clock arrivals at SS, TT and FF: spread, share within 50 ps, banks, earliest and latest registers (`ENGINE_ARRIVALS_STAGE=`, 6_final by default) |
| `make top-place-repair top-cts top-global-route top-route top-final` | the top, stage by stage, on the engine views |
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
