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

<img src="runs/ofec_decoder_routed.png" width="240" alt="routed top level: six engines stacked in a column under a 50 um bump array">

The picture is the routed top of run `route-t6`, before its ECO (`eco-t6b`
added, moved or resized a few hundred of its cells and routed it again): six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and VSS (blue)
alternating.

## Status

Both levels are routed to GDS by make from committed files, and every check
has run on their layouts; nothing is signed off. The release pair is the
engine of run `e12` (`runs/engine-e12.rst`, routed with the engine flow of
`9c496c6`) and the top of run `eco-t6b`: the top of `route-t6`
(`runs/top-t6.rst`, laid out with the flow of `bfb0bb9` on `e11`) taken
through the top's post-route ECO stage of commit `6ec07f3` on `e12`'s views
(`runs/post-route-eco.rst`). The ECO is now the top's last flow stage, and
its result is what sign-off, the views and the own checks read. The figures
of each run name it, and `runs/runs.rst` lists them with their commits.

The top's ECO stage closed what it was for: setup and output hold now meet
(`route-t6`: -5.3 ps and -0.7 ps), and the strips' clock pins and port
registers meet the clock check (`route-t6`: 25 pins up to 75.1 ps). Its
sign-off (`eco-t6b`, every check but drc) misses hold by 1.9 ps at FF on one
scan input in the scan modes and slew on one pin (354 ps against 320), and
passes lvs, routing, ir, rtl, equiv, gatesim, crossings, the grid, power,
coverage, mutants and goals. Its drc, run on its own, passes. In flat timing of
the pair (`flat-t6b`) the one path between the levels that misses is engine
5's BIST failure bank into the BIST controller, by 1.2 ps at SS (`flat-t6`:
-19.0 ps), besides hold at FF on two ring inputs (-5.1 ps) against a ring
reference that counts the engines' ring registers; the other flat misses are
the engine's own.

The engine's ECO stage did not improve the engine. Its first pass
(`eco-e12a`) met port skew, clock slew and the VDD drop, and halved the hold
miss at FF, but missed setup by 6.2 ps and lost its patch wires; the second
(`eco-e12b`) missed setup by 125.7 ps on the collars' compare registers,
where hold repair with a 12 ps margin was allowed to break setup. The
routed engine `e12` therefore stays the release, and the engine's ECO is a
variant judged on its own. `e12` meets setup in every mode and misses hold
by 41.0 ps at FF on the port register `in_data[39]` (its leaf lies 60 um
away) and by 6.9 ps at SS on bank 0's read data; 14 pins slew up to 628 ps,
5 clock pins up to 240.8 ps, and the static drop is 0.667% / 0.706% against
the engine's 0.6%.

The first closure class, the core clock across the hierarchy, is still
open. The engine clocks its banks 76 to 206 ps ahead of its registers' median
at SS, where its tree finish aimed at 80 ps, because it chose far tree nets
for the banks by a loaded leaf's wire delay; two banks hang on the root.
The tree finish now chooses by a buffered wire's delay, stands a buffer over
each bank's clock pin and measures and pads each bank: at global route
(trial `e13g`) the banks' lead fell to 22 to 96 ps and the engine's whole
range from 334 to 179 ps on estimates, with fewer hold buffers
(`runs/engine-clock-banks.rst`). That change is not yet routed.

Since then, the drc of `eco-t6b` passed. Run `e14` (commit `7d4edd2`)
routes the engine with a tree finish that also moves registers far from
their leaf and spreads crowded clock drivers (`runs/engine-e14.rst`): hold
at FF -17.8 ps (`e12`: -41.0), port registers up to 54.1 ps from the mean
(`e12`: 123.6), slew 0.431 ns (`e12`: 0.628), hold buffers 6.69%, but setup
-8.6 ps on one clock-gate enable, 11 clock pins up to 143.6 ps and scan
wiring 5.31%; its sign-off was stopped before ir and drc. The top's third
ECO pass (`eco-t6c`) routed clean but reads -1.70 ps setup and -6.36 ps hold
in its own closing reading and has no sign-off yet. Neither replaces the
release pair.

Run `e15` (commit `66abbeb`, `runs/engine-e15.rst`) builds the engine from
synthesis with that tree finish, clock gates no longer moved. Its full
sign-off meets setup (+9.5 ps), hold at SS and TT, the VDD drop and drc,
and misses hold at FF by 14.7 ps on an input into a late port register,
port skew on 11 of 196 registers (80.6 ps), 11 clock pins up to 99.8 ps,
6 pins up to 0.536 ns of slew and the VSS drop (0.661%); hold buffers are
6.72% and scan wiring 5.40%. It is the engine that the committed flow now
builds and is better than `e12` on every figure but port skew, but the top
has not been laid out on its views, so the figures of the table stay those
of the release pair `e12` and `eco-t6b`.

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
| engine outline | at most 29,750 um2 | 361.8 x 81.0 um, 29,306 um2 | `e12` |
| block outline | at most 217,000 um2 | 384.048 x 557.28 um, 214,022 um2 | `eco-t6b` |
| engine setup slack, SS with OCV | 0 | met (sign-off) | `e12` |
| engine hold slack, every corner | 0 | -6.9 ps at SS, -1.0 ps at TT, -41.0 ps at FF (sign-off) | `e12` |
| engine port registers from the mean | 50 ps | 1 of 196 over, 123.6 ps (`in_data[39]`) | `e12` |
| top setup / hold slack, own paths | 0 | setup +9.3 ps at SS; hold met in func and bist (+11.8 ps at FF), -1.9 ps at FF in the scan modes (1 scan input) (sign-off; `route-t6`: setup -5.3 ps, output hold -0.7 ps) | `eco-t6b` |
| every mode at SS and FF, flat timing | 0 | setup -1.2 ps (func and bist, SS) on engine 5's BIST failure bank into the BIST controller (`flat-t6`: -28.8 ps); hold -6.9 ps at SS and -15.3 ps at FF inside the engines (`e12`'s own misses), -5.1 ps at FF at a ring input | `flat-t6b` |
| skew over the core domain, flat | 100 ps | 361.2 ps at SS, 235.4 ps at FF (the engine's banks early, its compare registers late; `flat-t6`: 417.7 / 288.9) | `flat-t6b` |
| engine register arrivals, SS | 50 ps spread (plan) | 358 to 558 ps | `e12` |
| clock pins over 60 ps at TT, engine / top | none | 5 (241 ps) / none (`route-t6`: 25, 75.1 ps) | `e12`, `eco-t6b` |
| slew over 320 ps at SS, engine / top | none | 14 pins (628 ps) / 1 pin (354 ps) | `e12`, `eco-t6b` |
| engine utilization (cells, taps, banks) | 48% | 49.0% routed | `e12` |
| channels between engines | at most 10 um | 9.72 um | `eco-t6b` |
| SLVT share, engine / top | at most 28% | 11.9% / 4.5% | `e12`, `eco-t6b` |
| hold-buffer area, engine / top | under 8% | 7.89% / 10.88% (`route-t6`: 10.30%) | `e12`, `eco-t6b` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `eco-t6b` |
| scan wiring, engine / block | under 5% | 5.10% / 5.87% of routed length | `e12`, `eco-t6b` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `eco-t6b` with `e12` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `eco-t6b` with `e12` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1`, again on `e11` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.667% / 0.706% (sign-off; `e11` 0.519% / 0.589%) | `e12` |
| top static IR drop, VDD / VSS | 1.8% | 0.49% / 0.37% (sign-off) | `eco-t6b` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures of the top come from the RTL and
testbench of commit `9dd34b5`, the engine's from `76b76af`, and the top's
control draw with the BIST fault bench from commit `34e6121`; the BER figures
come from the model of `a289128`. The cell counts are those of the engine
that `route-t6` places (`e11`) and of `route-t6`'s own synthesis and layout.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from committed files with a full
sign-off run each; the top's post-route ECO stage, which met the top's setup,
output hold, clock slew and port skew; the top balanced to the engines'
register mean; the top's static IR drop; the top's rtl and equiv checks; the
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
- Flat core-domain skew: 361.2 ps at SS against 100 (`flat-t6b`). The engine
  clocks its banks 76 to 206 ps ahead of its registers' median and its
  compare registers 40 ps late; the tree-finish change for the banks is
  judged at global route only (`e13g`). The collars also drift 80 to 125 um
  from their banks at placement.
- `e12` misses hold at FF by 41 ps at `in_data[39]`, hold at SS by 6.9 ps at
  bank 0's read data, slew on 14 pins up to 628 ps, clock slew on 5 pins and
  the drop (0.667% / 0.706% against 0.6%). The engine's ECO stage, which was
  to take these, made setup worse in both of its passes (`eco-e12a`,
  `eco-e12b`): its repairs judge the old wires and the full re-route lays new
  ones, and hold repair may break setup.
- `eco-t6b` misses hold by 1.9 ps at FF on one scan input in the scan modes
  and slew on one pin (354 ps against 320), which the ECO's own extraction
  did not flag.
- Hold buffers are 10.88% of the top's own cell area against 8%, and the scan
  wiring is 5.87% of the block and 5.10% of the engine against 5%. The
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
| `make engine-final`, `make engine-eco` | the engine to GDS (the release), and its post-route ECO in the flow variant `eco` (judged with `-D results=`) |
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
