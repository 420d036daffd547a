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

<img src="runs/ofec_decoder_routed_t7.png" width="240" alt="routed top level: six engines stacked in a column under a 50 um bump array">

The picture is the routed top of run `route-t7`: six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and
VSS (blue) alternating.

## Status

Both levels are routed to GDS by make from committed files, and every check
has run on their layouts; nothing is signed off. The latest pair is the
engine of run `e15` (`runs/engine-e15.rst`, the engine flow of `66abbeb`)
and the top of run `route-t7` (`runs/top-t7.rst`, the top's flow of
`0aaf9b4` on `e15`'s routed views), read by sign-off on each level and by
flat timing (`flat-t7`). `route-t7` is the top before its post-route ECO
stage: that stage, the top's last, did not give a result for it (below), so
its sign-off was run on the routed top with `-D results=`. The figures of
each run name it, and `runs/runs.rst` lists them with their commits. The
views, the scan chain definitions and the BIST hand-off were last built on
the earlier pair `e12` and `eco-t6b`, whose databases are not kept, and are
not yet rebuilt on the new one.

The first closure class, the core clock across the hierarchy, is much
nearer: the top balances its strips to the insertion that the routed
engine's views carry, its registers lie within the engines' range, and flat
core-domain skew fell from 361.2 ps to 150.1 ps at SS and from 235.4 ps to
120.1 ps at FF (`flat-t6b` to `flat-t7`). Setup meets in every mode
at SS and FF and hold at SS; hold misses at FF by up to 14.3 ps at 438
endpoints in func, all inside the engines (426 at the banks' inputs, where
`e15`'s own sign-off also misses), none at the top's registers. What remains of the skew is the
engine's register spread, 144.8 ps at SS against the plan's 50 ps
(`make engine-clock-arrivals`): the collars' compare registers, collar 5's
read registers on split buffers, and `in_data[0]` to `in_data[10]` on one
leaf that hangs a repeater stage and about 60 ps of wire below its net.
The engine's tree finish judges its edits on placement estimates, which
read the routed tree 110 ps early at SS; that is the next work on the
engine's clock.

`route-t7` meets setup (+36.6 ps) and hold (+2.4 ps) in every mode on the
views, the top's IR drop (0.41% / 0.39%), lvs, equiv, rtl, gatesim, power
and the rest, and misses clock slew on 14 pins (76.2 ps at TT), slew on 2
pins (0.38 ns) and the routing rules on one net (`net4402`), which drops
from M7 to M6 at engine 0's left edge into the obstruction that the
floorplan draws over the engines; the flow's router reported nothing there,
and sign-off finds a short. Its drc was not run. The top's ECO stage on it
(`eco-t7`) kept routing faults on that same net, also when routing it again,
and was stopped without a database.

`e15` meets setup (+9.5 ps), hold at SS and TT, the VDD drop and drc, and
misses hold at FF by 14.7 ps on the late port register `in_data[4]`, port
skew on 11 of 196 registers (80.6 ps), 11 clock pins up to 99.8 ps, 6 pins
up to 0.536 ns of slew and the VSS drop (0.661%). The engine's post-route
ECO does not help yet (`runs/engine-eco-e15.rst`): `eco-e15a` met the VSS
drop but missed setup by 32.6 ps and hold at FF by 39.8 ps, and the trial
that also moved late leaves (`eco-e15b`) did not finish global routing. The
routed `e15` stays the engine.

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
| block outline | at most 217,000 um2 | 384.048 x 557.28 um, 214,022 um2 | `route-t7` |
| engine setup slack, SS with OCV | 0 | met, +9.5 ps (sign-off) | `e15` |
| engine hold slack, every corner | 0 | met at SS and TT, -14.7 ps at FF (sign-off; `e12`: -41.0 ps) | `e15` |
| engine port registers from the mean | 50 ps | 11 of 196 over, 80.6 ps (`in_data[8]`; `e12`: 1, 123.6 ps) | `e15` |
| top setup / hold slack, own paths | 0 | setup +36.6 ps at SS, hold +2.4 ps at FF, every mode (sign-off on the views; `eco-t6b`: hold -1.9 ps) | `route-t7` |
| every mode at SS and FF, flat timing | 0 | setup met (+14.2 ps); hold met at SS (+21.1 ps), -14.3 ps at FF, the 20 worst endpoints at the banks' write data inside the engines (`flat-t6b`: setup -1.2 ps) | `flat-t7` |
| skew over the core domain, flat | 100 ps | 150.1 ps at SS, 120.1 ps at FF (the engine's own register spread; `flat-t6b`: 361.2 / 235.4) | `flat-t7` |
| engine register arrivals, SS | 50 ps spread (plan) | 395.5 to 540.3 ps, 144.8 ps (71% of the registers within a 50 ps band; `e12`: 358 to 558 ps) | `e15` |
| clock pins over 60 ps at TT, engine / top | none | 11 (99.8 ps) / 14 (76.2 ps) | `e15`, `route-t7` |
| slew over 320 ps at SS, engine / top | none | 6 pins (536 ps) / 2 pins (382 ps) | `e15`, `route-t7` |
| engine utilization (cells, taps, banks) | 48% | 48.8% routed | `e15` |
| channels between engines | at most 10 um | 9.72 um | `route-t7` |
| SLVT share, engine / top | at most 28% | 12.1% / 5.7% | `e15`, `route-t7` |
| hold-buffer area, engine / top | under 8% | 6.72% / 10.46% | `e15`, `route-t7` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `route-t7` |
| scan wiring, engine / block | under 5% | 5.40% / 6.13% of routed length | `e15`, `route-t7` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `eco-t6b` with `e12` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `eco-t6b` with `e12` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1`, again on `e11` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | met / 0.661% (sign-off; `e12`: 0.667% / 0.706%) | `e15` |
| top static IR drop, VDD / VSS | 1.8% | 0.41% / 0.39% (sign-off) | `route-t7` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures of the top come from the RTL and
testbench of commit `9dd34b5`, the engine's from `76b76af`, and the top's
control draw with the BIST fault bench from commit `34e6121`; the BER figures
come from the model of `a289128`. The cell counts are those of the engine
that `route-t6` places (`e11`) and of `route-t6`'s own synthesis and layout.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from committed files with a full
sign-off run each; the top balanced to the engines' register insertion,
with flat setup met at SS and FF (`flat-t7`); the top's static IR drop; the top's rtl and equiv checks; the
hand-off views (`make views`), the scan chain definitions checked against the
netlist, the BIST hand-off with stuck cells at four places and the
integration notes; the project's own checks, each seen to fail on a broken
input; the scan paths' exceptions with their proof (`scripts/scan_select.tcl`).

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- Flat core-domain skew: 150.1 ps at SS and 120.1 ps at FF against 100
  (`flat-t7`), which is the engine's own register spread (144.8 ps at SS in
  `e15`): compare registers, split buffers and one late leaf, on a tree
  finish that judges on placement estimates 110 ps early.
- `e15` misses hold at FF by 14.7 ps at `in_data[4]`, port skew on 11
  registers (80.6 ps), clock slew on 11 pins (99.8 ps), slew on 6 pins
  (536 ps) and the VSS drop (0.661% against 0.6%). The engine's ECO stage
  is worse than the routed engine in its first pass (`eco-e15a`: setup
  -32.6 ps, hold -39.8 ps at FF, VSS drop met), and its leaf moves stalled
  global routing (`eco-e15b`).
- `route-t7` misses clock slew on 14 pins (76.2 ps at TT), slew on 2 pins
  (382 ps) and the routing rules on one net at engine 0's left edge (a
  short with the engines' M6 obstruction); its drc was not run. The top's
  ECO stage (`eco-t7`) stalled on the same net and gave no database.
- The views, the scan chain definitions and the BIST hand-off were last
  built on `e12` and `eco-t6b` and are not rebuilt on `e15` and `route-t7`.
- Hold buffers are 10.46% of the top's own cell area against 8%, and the
  scan wiring is 6.13% of the block and 5.40% of the engine against 5%. The
  engine's scan pins are not yet aligned between engines.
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
| `make engine-final`, `make engine-eco` | the engine to GDS (the release), and its post-route ECO in the flow variant `eco`, or another with `ENGINE_ECO_VARIANT=` (judged with `-D results=`) |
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
