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

The picture is the routed top (run `route-t6`): six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and VSS (blue)
alternating.

## Status

Both levels are routed to GDS by make from committed files, and every check
has run on their layouts; nothing is signed off. The figures below come from
three runs. The top of run `route-t6` (`runs/top-t6.rst`) was laid out with
the flow of commit `bfb0bb9` on the engine of run `e11` (`runs/engine-e11.rst`),
whose views that commit wrote again. The engine of run `e12`
(`runs/engine-e12.rst`) was routed with the engine flow of `9c496c6`; it is the
engine that the next top is built on. Commit `900754a` later added the scan
order within clock leaves to the engine's tree step, which no routed run has
used yet. The figures of each run name it, and `runs/runs.rst` lists them with
their commits.

The closure work goes by class. Its first class, the core clock across the
hierarchy, took the top's strips from 240 ps after the engines' registers to
among them: the top now balances its registers to the engines' register mean,
written beside the views, and the views are taken at the input slew that the
top may bring and bound it. In the flat run the paths that failed between the
top and the engines now meet (`flat-t6`, against -91 ps of setup and -72 ps
of hold in `flat-t5`). One engine-to-top path misses setup by 19.0 ps there
(the one that the top's sign-off reads at -5.3 ps), two ring inputs miss hold
by 4.7 ps at FF against a reference that counts the engines' ring registers,
and the rest lies inside the engine. The top's
static IR drop met its share once the engines' supply pins were stated as
segments under the top's straps (0.55% / 0.42% against 2.95% / 2.23%). The
top's rtl and equiv checks pass with engine 0's scan inputs held at 0 under
`[[inserted]]`.

The top's sign-off run (`route-t6`) passes hold on every internal path, the
drop, lvs, rtl, equiv, gatesim, mutants, coverage, crossings, the grid, power,
routing and the rest, and misses setup by 5.3 ps at SS on one path from
engine 5's BIST failure output into the BIST controller, output hold by 0.7 ps
at FF on `ring_out_valid`, clock slew on 25 strip pins (75.1 ps against 60)
and slew on one pin (351 ps against 320). Its drc passes on 437 of the die's
2,184 windows, and its levels check stays open while the engine's own run is
not PASS.
The engine's sign-off run (`e12`) meets setup in every mode (e11 missed by
33.9 ps), and misses hold by 41.0 ps at FF on the port register
`in_data[39]`, whose clock arrives 124 ps after the register mean with 241 ps
of slew, and by 6.9 ps at SS on 28 read-data registers of bank 0; 14 pins
slew up to 628 ps; the static drop is 0.667% / 0.706% against the engine's
0.6%. Its drc passes on 67 of the die's 333 windows.
Every miss stands in `signoff/pending`, the project's own under keys without
a colon. The post-route ECO of the top (`make top-eco`) is written and its
repairs were tried on `route-t5`, but it has not been run to a routed result.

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
| block outline | at most 217,000 um2 | 384.048 x 557.28 um, 214,022 um2 | `route-t6` |
| engine setup slack, SS with OCV | 0 | met (sign-off) | `e12` |
| engine hold slack, every corner | 0 | -6.9 ps at SS, -1.0 ps at TT, -41.0 ps at FF (sign-off) | `e12` |
| engine port registers from the mean | 50 ps | 1 of 196 over, 123.6 ps (`in_data[39]`) | `e12` |
| top setup / hold slack, own paths | 0 | setup -5.3 ps at SS (1 endpoint), output hold -0.7 ps at FF (`ring_out_valid`), internal hold met (sign-off) | `route-t6` |
| every mode at SS and FF, flat timing | 0 | setup -28.8 ps (func and bist, SS, `e11`'s clock-gate enable inside the engines, which `e12` meets alone) and -19.0 ps on engine 5's BIST failure bank into the BIST controller; hold +13.9 ps at SS and -4.7 ps at FF at two ring inputs, in every mode | `flat-t6` |
| skew over the core domain, flat | 100 ps | 417.7 ps at SS, 288.9 ps at FF (the engine's banks early, its compare registers late) | `flat-t6` |
| engine register arrivals, SS | 50 ps spread (plan) | 358 to 558 ps | `e12` |
| clock pins over 60 ps at TT, engine / top | none | 5 (241 ps) / 25 (75.1 ps) | `e12`, `route-t6` |
| slew over 320 ps at SS, engine / top | none | 14 pins (628 ps) / 1 pin (351 ps) | `e12`, `route-t6` |
| engine utilization (cells, taps, banks) | 48% | 49.0% routed | `e12` |
| channels between engines | at most 10 um | 9.72 um | `route-t6` |
| SLVT share, engine / top | at most 28% | 11.9% / 4.7% | `e12`, `route-t6` |
| hold-buffer area, engine / top | under 8% | 7.89% / 10.30% | `e12`, `route-t6` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `route-t6` |
| scan wiring, engine / block | under 5% | 5.10% / 5.69% of routed length | `e12`, `route-t6` |
| scan shift through every chain, checked against the chain definitions | exact | top netlist with six engines: 16 chains of 2,118 to 2,119 flops exact, definitions equal to the netlist | `route-t6` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cells | clean pass, 8 of 8 stuck cells (4 places, stuck at 0 and at 1) reported at engine, bank and row | `route-t6` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1`, again on `e11` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.667% / 0.706% (sign-off; `e11` 0.519% / 0.589%) | `e12` |
| top static IR drop, VDD / VSS | 1.8% | 0.55% / 0.42% (sign-off) | `route-t6` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures of the top come from the RTL and
testbench of commit `9dd34b5`, the engine's from `76b76af`, and the top's
control draw with the BIST fault bench from commit `34e6121`; the BER figures
come from the model of `a289128`. The cell counts are those of the engine
that `route-t6` places (`e11`) and of `route-t6`'s own synthesis and layout.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from committed files with a full
sign-off run each; the top balanced to the engines' register mean, with every
top-to-engine path met in the flat run; the top's static IR drop; the top's
rtl and equiv checks; the hand-off views (`make views`), the scan chain
definitions checked against the netlist, the BIST hand-off with stuck cells
at four places and the integration notes; the project's own checks, each
seen to fail on a broken input; the scan paths' exceptions with their proof
(`scripts/scan_select.tcl`).

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- The engine's register arrivals spread 200 ps at SS against the plan's 50 ps,
  and with the banks clocked 60 ps early by design, the flat core-domain skew
  is 418 ps against 100. Collar 8's compare register ends the range. The
  collars drift 80 to 125 um from their banks at placement; placing them
  beside their banks, and the scan order within clock leaves (committed,
  not yet routed), are the next engine changes.
- `e12` misses hold at FF by 41 ps at `in_data[39]` (a late leaf at the end of
  a long wire), hold at SS by 6.9 ps at bank 0's read data, 14 slew pins up
  to 628 ps on one net, and the drop (0.667% / 0.706% against 0.6%). It meets
  setup, which `e11` missed.
- `route-t6` misses setup by 5.3 ps on one engine-to-top path, output hold by
  0.7 ps on `ring_out_valid`, and 25 clock pins of the strips slew up to
  75.1 ps against 60. These are what the top's ECO stage is for; it has not
  yet been run to a routed result.
- Hold buffers are 10.30% of the top's own cell area (637 behind the block's
  input ports, 538 on scan inputs), and the scan wiring is 5.69% of the block
  and 5.10% of the engine against 5%.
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
| `make engine-final`, `make engine-eco` | the engine to GDS, and the post-route ECO in the flow variant `eco` (judged with `-D results=`) |
| `make top-place-repair top-cts top-global-route top-route top-final` | the top, stage by stage, on the engine views |
| `make sims`, `make sims-breaks` | four-state, scan shift, memory BIST and BIST power runs, and each on its broken input |
| `make engine-targets top-targets`, `make layout-targets-break` | utilization, SLVT, hold buffers, chains, scan wiring, channels, and the negative tests |
| `make flat-timing`, `make flat-timing-break` | flat timing of the top with six engines, every mode at SS and FF |
| `make scan-select`, `make scan-select-break` | the proof behind the scan exceptions on both levels' layouts, and its negative test |
| `make top-eco`, `make top-segments-break` | the top's post-route ECO in the flow variant `eco` (judged with `-D results=`), and the negative test of the grid step's supply segment check |
| `make views`, `make views-break` | the hand-off views of both levels from the routed databases, and the negative tests of their check |
| `make scan-definitions`, `make scan-definitions-check`, `make scan-definitions-break` | the block's scan chain definitions (chain file and DEF SCANCHAINS), their check by the scan shift of the final netlists, and its negative tests |
| `make bist-handoff` | memory BIST on the final netlists: clean banks and stuck cells at four places, and the negative tests |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and every own check |

`build/` is where every result goes; make it a link to a folder outside the
checkout.
