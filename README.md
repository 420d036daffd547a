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

The picture is the routed top (run `route-t5`): six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and VSS (blue)
alternating.

## Status

This is the first full pass, and every check has run on the layouts of
both levels. Both levels are routed to GDS by make from committed files;
nothing is signed off. A clean build of this commit makes the engine of run
`e11` (`runs/engine-e11.rst`) and the top of run `route-t5` on that
engine's views (`runs/top-t5.rst`), both built from an empty build folder;
the figures below come from those runs unless the table names another.

The engine's full sign-off run (`e11`) passes hold at every corner, the
static IR drop (0.519% / 0.589% against 0.6%), drc, lvs, gatesim, equiv,
rtl, crossings, power and the rest, and misses setup by 33.9 ps at SS on
one clock-gate enable, port skew (11 port registers up to 70 ps from the
mean against 50), clock slew (27 pins, worst 277 ps at one BIST compare
register whose split buffer lies 61 um away) and 20 slew pins.
The top's full sign-off run (`route-t5`) passes hold on the ring inputs
that `route-t4` missed, removal, gatesim from every start, mutants,
coverage, drc, lvs, the grid, power, parasitics, macros, crossings,
routing and the rest, and misses setup by 2.6 ps at SS on one BIST start output into
engine 4, hold by 0.8 ps at FF on one scan input, clock slew on 27 pins
(worst 86.6 ps against 60), 3 slew pins (360 ps against 320), the static
IR drop (2.95% on VDD and 2.23% on VSS at the engines' supply pins against
1.8%), and the RTL and equivalence comparisons on engine 0's 16 `scan_in`
pins, which the sign-off command cannot list as inserted (a `tool:` row).
Its drc ran on 437 of the die's 2,184 windows.
Every miss stands in `signoff/pending`. Flat timing, the scan shift of both
netlists, the BIST hand-off and the own checks ran on the routed databases.

The RTL is frozen at commit `76b76af`: commits `9dd34b5` and `5fa25da`
changed it since, each with its reason from the top's gate-level runs. The
runs are recorded in `runs/runs.rst` with their commits.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload | 16,000 Mb/s | 16,000 Mb/s | bench `test=workload` |
| testbench, 12 runs against the model | all pass | 12 of 12 pass, both levels | `make bench`, `make bench-engine` |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | `make mutants` |
| mutants caught, engine (all / control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make mutants` |
| line and branch coverage, top / engine | 90%, 90% | 99.0%, 98.6% / 99.3%, 99.6% | `signoff --only coverage` |
| engine cells | about 24,000 (estimate) | 32,459 with 8 test patterns | `syn-e8` |
| top's own cells | about 2,500 (estimate) | 2,375 | `syn-t1` |
| engine setup slack, SS with OCV | 0 | -33.9 ps on one clock-gate enable (sign-off) | `e11` |
| engine hold slack, every corner | 0 | +11.8 ps at SS, +11.9 ps at TT, +0.9 ps at FF (sign-off) | `e11` |
| top setup / hold slack, own paths | 0 | setup -2.6 ps at SS (1 endpoint), hold -0.8 ps at FF in the scan modes (1 endpoint), removal met (sign-off) | `route-t5` |
| every mode at SS and FF, flat timing | 0 | setup -91.0 ps (func, SS, BIST start into engine 4's step register), hold -71.8 ps (func, SS) and -58.3 ps (func, FF), both at the demapper inputs; -99.3 ps (scan, SS) at the first flop after `scan_in[8]` | `flat-t5` |
| skew over the core domain, flat | 100 ps | 415.1 ps at SS, 288.4 ps at FF | `flat-t5` |
| engine clock arrivals, SS (registers) | 50 ps spread (plan) | 335 to 440 ps | `cts-t2` |
| engine utilization (cells, taps, banks) | 48% | 48.7% routed | `e11` |
| channels between engines | at most 10 um | 9.72 um | `route-t5` |
| SLVT share, engine / top | at most 28% | 11.6% / 4.3% | `e11`, `route-t5` |
| hold-buffer area, engine / top | under 8% | 9.17% / 13.70% | `e11`, `route-t5` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `route-t5` |
| scan wiring, engine / block | under 5% | 4.90% / 5.64% of routed length | `e11`, `route-t5` |
| scan shift through every chain | exact | engine and top netlists: 16 chains exact | `e11`, `route-t5` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cell | top and engine final netlists: pass, 4 of 4 stuck cells reported at engine, bank and row | `route-t5` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1`, again on `e11` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.519% / 0.589% (sign-off) | `e11` |
| top static IR drop, VDD / VSS | 1.8% | 2.95% / 2.23% (sign-off) | `route-t5` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures of the top come from the RTL and
testbench of commit `9dd34b5`, the engine's from `76b76af`; the others name
their run, whose commit is in `runs/runs.rst`. The BER figures come from the
model of `a289128`.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS from one clean build with a full
sign-off run, the top on the views of the engine that this commit builds; the project's own
checks, each seen to fail on a broken input; the scan paths' exceptions
with their proof (`scripts/scan_select.tcl`).

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- The engine (`e11`) misses setup by 33.9 ps at SS on one clock-gate
  enable, whose AO21x1 driver slews 310 ps over a 16 um wire. Its far
  register rule put one split buffer at the centroid of two far sinks on
  either side of a leaf, 61 um from collar 8's BIST compare register, which
  then slews 277 ps at TT, arrives latest in the whole core domain and took
  12 hold buffers on its shift hop. 11 port registers lie up to 70 ps from
  the mean (limit 50), 20 pins break the slew limit, and hold buffers are
  9.17% of its cell area against 8%. `e10` met the hold-buffer share and
  had setup -7.2 ps, but missed hold by 28.9 ps and the drop by 0.021%.
- The top (`route-t5`) misses setup by 2.6 ps on one BIST start output
  into engine 4 and hold by 0.8 ps on one scan input at FF; 27 clock pins
  of the strips slew up to 86.6 ps against 60, and 3 pins up to 360 ps
  against 320.
- The top's static IR drop is 2.95% on VDD at engine 3's supply pins and
  2.23% on VSS at engine 2's, against 1.8%. Sign-off draws each engine's
  current at the middle of each of its M6 supply pins; the drop is worst
  there.
- The RTL and equivalence comparisons report engine 0's 16 `scan_in` pins,
  which synthesis ties and the layout threads into the chains from the
  bottom strip. The sign-off configuration can list only ports as
  inserted (a trial with the instance pins was refused: they match no
  port), so this stays pending as a limit of the command; the engine's own
  rtl and equiv checks (which hold its `scan_en` at 0 and list its scan
  ports as inserted) and the top's scan shift run stand in. Every other
  register and output of the top is proved equal to the RTL.
- Flat timing (`flat-t5`) misses setup by 91.0 ps at SS from the top's BIST
  start register, clocked 240 ps after engine 4's step register, into that
  register; hold by 71.8 ps at SS and 58.3 ps at FF at the demapper inputs;
  and the core-domain skew is 415 ps at SS against 100, the latest sink
  being engine 4's collar 8 compare register. In the scan modes hold misses
  by 99.3 ps at SS at the first flop after `scan_in[8]`.
- The block's scan wiring is 5.64% against 5%, and the top's hold buffers
  are 13.7% of its own cell area against 8%, most of them in the bottom
  strip on scan hops and ahead of the demapper input registers.
- Six mutants survive, three a level (`runs/mutants.rst`).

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and every own check |

`build/` is where every result goes; make it a link to a folder outside the
checkout.
