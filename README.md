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
engine of run `eco-e15h` (`runs/engine-eco-e15.rst`: the routed engine `e15`
and one post-route ECO pass timed on sign-off's own parasitics) and the top
of run `eco-t9` (`runs/top-t9.rst`: `route-t8` and its post-route ECO on
`eco-e15h`'s views), read by sign-off on each level and by flat timing
(`flat-t9`). Figures name their run, and `runs/runs.rst` lists the runs with
their commits; the figures come from the flow of commit `089763d` and the
commit that records them.

The engine's sign-off (`make engine-release`'s result, flow variant `eco`)
is OPEN on one check besides `record`: hold at FF misses by 18.5 ps at four
endpoints within collars 6, 8 and 11, whose clock arrivals the ECO's new
wires moved. Everything else passes: setup +8.8 ps, port skew (worst 42.6 ps
of 50; `e15`: 11 registers over, 80.6 ps), clock slew (worst 52.5 ps at TT;
`e15`: 11 pins, 99.8 ps), slew (worst 280 ps; `e15`: 6 pins, 536 ps), the
static drop (0.387% / 0.427%; `e15`: VSS 0.661%), drc, lvs and routing. The
ECO drove the late port leaf through a timed buffer chain from an early
clock net, sized its hold buffers again, split slow clock leaves by place,
put bank 6's pin buffer over its pin, buffered two wire-bound nets and moved
the clock driver on sign-off's worst VSS node beside a feeding strap. A
second pass that keeps the clock nets' wires (`eco-e15j`) removed those four
misses but left two port paths (setup -8.2 ps, hold -0.65 ps), so it is not
the release yet.

The top passes every check of its sign-off but `levels`, which waits for the
engine, and `record`: setup +43.2 ps at SS and hold +4.6 ps at FF in every
mode, no clock pin over 60 ps at TT (worst 42.5 ps), no slew over the limit,
the routing rules, drc, lvs, IR drop (0.484%), equiv, rtl, gatesim, mutants
and coverage. Flat timing meets setup in every mode at SS and FF and hold at
SS; at FF it misses hold by 7.0 ps (func, 12 endpoints) and 17.2 ps (scan
modes, 26), all within the engines, none between the levels (`flat-t8` on
`e15`: -14.3 ps at 438). Flat core-domain skew is 150.2 ps at SS and
120.6 ps at FF, the engine's own register spread (144.9 ps at SS).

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
| engine setup slack, SS with OCV | 0 | met, +8.8 ps (sign-off; `e15`: +9.5) | `eco-e15h` |
| engine hold slack, every corner | 0 | met at SS and TT, -18.5 ps at FF, 4 endpoints (sign-off; `e15`: -14.7 ps, 90 endpoints) | `eco-e15h` |
| engine port registers from the mean | 50 ps | none over, worst 42.6 ps (`e15`: 11 over, 80.6 ps) | `eco-e15h` |
| top setup / hold slack, own paths | 0 | setup +43.2 ps at SS, hold +4.6 ps at FF, every mode (sign-off on the views; `eco-t8`: +31.2 / +7.4 ps) | `eco-t9` |
| every mode at SS and FF, flat timing | 0 | setup met (+13.5 ps); hold met at SS (+23.6 ps), at FF -7.0 ps (func, 12 endpoints) and -17.2 ps (scan, 26), all within the engines, none between the levels | `flat-t9` |
| skew over the core domain, flat | 100 ps | 150.2 ps at SS, 120.6 ps at FF (the engine's own register spread; `flat-t6b`: 361.2 / 235.4) | `flat-t9` |
| engine register arrivals, SS | 50 ps spread (plan) | 396.3 to 541.2 ps, 144.9 ps (72% of the registers within a 50 ps band; `e15`: 144.8 ps) | `eco-e15h` |
| clock pins over 60 ps at TT, engine / top | none | none (worst 52.5 ps; `e15`: 11, 99.8 ps) / none (worst 42.5 ps) | `eco-e15h`, `eco-t9` |
| slew over 320 ps at SS, engine / top | none | none (worst 280 ps; `e15`: 6 pins, 536 ps) / none | `eco-e15h`, `eco-t9` |
| engine utilization (cells, taps, banks) | 48% | 48.9% routed | `eco-e15h` |
| channels between engines | at most 10 um | 9.72 um | `eco-t9` |
| SLVT share, engine / top | at most 28% | 12.0% / 5.5% | `eco-e15h`, `eco-t9` |
| hold-buffer area, engine / top | under 8% | 6.94% / 11.14% (`eco-t8`: 11.79%) | `eco-e15h`, `eco-t9` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `eco-t9` |
| scan wiring, engine / block | under 5% | 5.41% / 6.13% of routed length | `eco-e15h`, `eco-t9` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `eco-t8` with `e15` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `eco-t8` with `e15` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1`, again on `e11` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.387% / 0.427% (sign-off; `e15`: VSS 0.661%) | `eco-e15h` |
| top routing rules and drc | none | 0; drc pass | `eco-t9` |
| top static IR drop, VDD / VSS | 1.8% | 0.484% / 0.423% (sign-off) | `eco-t9` |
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
engine's), drc included (`eco-t9`); the top balanced to the engines'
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
- The engine `eco-e15h` misses hold at FF by 18.5 ps at four endpoints; the
  top's `levels` check therefore stays open. A second ECO pass with the
  clock wires kept (`eco-e15j`) leaves two port paths (-8.2 ps setup,
  -0.65 ps hold) and needs one more pass (`runs/engine-eco-e15.rst`).
- Flat hold at FF misses by 7.0 ps (func) and 17.2 ps (scan modes) within the
  engines (`flat-t9`), and flat core-domain skew is 150.2 ps at SS and
  120.6 ps at FF against 100: the engine's own register spread (144.9 ps).
- Hold buffers are 11.14% of the top's own cell area against 8%, and the scan
  wiring is 6.13% of the block and 5.41% of the engine against 5%. The
  engine's scan pins are not yet aligned between engines.
- The BIST hand-off, scan definitions and views were last rebuilt on `eco-t8`
  with `e15`, not yet on `eco-t9` with `eco-e15h`.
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
| `make engine-final`, `make engine-release`, `make engine-eco` | the routed engine; the release (sign-off's parasitics and IR tables of the routed engine, then the ECO pass in the flow variant `eco`); a trial ECO in a variant of its own (`ENGINE_ECO_VARIANT=`, `ENGINE_ECO_BASE=`, `ENGINE_ECO_MARGINS=`, each rule stated in `flow/flow.mk`), judged with `-D results=`; `make engine-eco-pass2` the second pass |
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
