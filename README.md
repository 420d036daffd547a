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

The picture is the routed top (run `route-t3`): six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top
strip, the core clock trunk (orange) and the bump array with VDD (red) and VSS (blue)
alternating.

## Status

This is the first full pass. Both levels are routed to GDS by make from
committed files; nothing is signed off. The engine (`route-e9`) has had a
full `signoff run`: it passes drc, lvs, gatesim, equiv and crossings and
misses slack, clocks, electrical and IR drop. The top was built again after
the first RTL changes since the freeze (`route-t3`, `runs/top-rebuild.rst`).
Its sign-off run passes setup in every mode, gatesim from every start, drc,
lvs, power, parasitics, the grid and the engines' LEF, and misses removal and hold
by under 2 ps at FF, clock slew on 46 pins of its bottom strip, one slew pin,
static IR drop, and the RTL and equivalence comparisons (the engines' scan inputs, and the
registers behind the asynchronously reset `window_reset_n`). Every miss
stands in `signoff/pending`. Flat timing, the top's scan shift, the BIST
hand-off and the own checks ran on the routed databases. A clean build of
this commit makes the engine of run `e10` (`runs/engine-e10.rst`), on whose
views the top has not been built yet. The RTL is frozen
at commit `76b76af`: commits `9dd34b5` and `5fa25da` changed it since, each
with its reason from the top's gate-level runs. The figures below come from
the runs named in the table, recorded in `runs/runs.rst` with their commits.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload | 16,000 Mb/s | 16,000 Mb/s | bench `test=workload` |
| testbench, 12 runs against the model | all pass | 12 of 12 pass, both levels | `make bench`, `make bench-engine` |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | `make mutants` |
| mutants caught, engine (all / control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make mutants` |
| line and branch coverage, top / engine | 90%, 90% | 99.0%, 98.6% / 99.3%, 99.6% | `signoff --only coverage` |
| engine cells | about 24,000 (estimate) | 32,459 with 8 test patterns | `syn-e8` |
| top's own cells | about 2,500 (estimate) | 2,375 | `syn-t1` |
| engine setup slack, SS with OCV | 0 | -37.2 ps (sign-off) | `route-e9` |
| engine hold slack, every corner | 0 | -14.4 ps at TT, -12.5 ps at FF (sign-off) | `route-e9` |
| top setup / hold slack, own paths | 0 | setup met, hold -0.55 ps and removal -1.7 ps at FF (sign-off) | `route-t3` |
| every mode at SS and FF, flat timing | 0 | setup -33.5 ps (func, SS, inside the engines), hold -0.5 ps (scan, FF) | `flat-t3` |
| skew over the core domain, flat | 100 ps | 287.3 ps at SS, 203.3 ps at FF | `flat-t3` |
| engine clock arrivals, SS (registers) | 50 ps spread (plan) | 335 to 440 ps | `cts-t2` |
| engine utilization (cells, taps, banks) | 48% | 47.3% routed | `route-e9` |
| channels between engines | at most 10 um | 8.64 um | `route-t3` |
| SLVT share, engine / top | at most 28% | 11.4% / 4.4% | `route-e9`, `route-t3` |
| hold-buffer area, engine / top | under 8% | 6.25% / 11.8% | `route-e9`, `route-t3` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `route-t3` |
| scan wiring, engine / block | under 5% | 5.07% / 5.80% of routed length | `route-e9`, `route-t3` |
| scan shift through every chain | exact | engine and top netlists: 16 chains exact | `route-e9`, `route-t3` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cell | top and engine final netlists: pass, 4 of 4 reported at engine, bank and row | `route-t3` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.79% / 0.76% (sign-off) | `route-e9` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures of the top come from the RTL and
testbench of commit `9dd34b5`, the engine's from `76b76af`; the others name
their run, whose commit is in `runs/runs.rst`. The BER figures come from the
model of `a289128`.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; both levels routed to GDS with a full sign-off run; the
project's own checks, each seen to fail on a broken input; the scan paths'
exceptions with their proof (`scripts/scan_select.tcl`).

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- The engine misses setup by 37.2 ps and hold by up to 14.4 ps, its port
  registers spread 73.5 ps from the mean (limit 50), 26 clock pins slew over
  60 ps, 36 pins break the slew limit and its drop is 0.79%. The post-route
  ECO (`eco-e9`, `runs/engine-eco.rst`) brought the drop to 0.607% and the
  clock slew to 6 pins, but its full re-route made setup, hold, slew and
  port skew worse, so it is not the engine the top uses. The engine flow now
  makes those clock edits in the tree step, sizes the core for 16% growth
  and orders the chains by 2-opt (run `e10`, commit `ba45413`,
  `runs/engine-e10.rst`): setup -7.2 ps, drop 0.621%, 5 clock slew pins, 14
  slew pins and every own target met, but hold at FF -28.9 ps (one slow
  leaf ahead of the input registers) and port skew 111 ps. `route-e9`
  stays the engine of every top-level figure here; a clean build of this
  commit makes `e10`.
- The top's core reset misses removal by 1.7 ps and one scan hop misses hold
  by 0.55 ps, both at FF. 46 clock pins of the bottom strip slew up to 93.6 ps
  against 60, on leaves that span up to 56 um of the thin strip with their
  driver at one end, and one ring status input slews 342 ps against 320.
- The RTL and equivalence comparisons report the engines' 16 `scan_in` pins,
  which synthesis ties and the layout threads into the chains; the
  configuration can list only ports as inserted. The RTL comparison also
  reports 90 registers behind `window_reset_n`, the register that the core
  reset now clears asynchronously, as differing, while the gate-level runs
  of both netlists pass from every start. The cause is not found.
- The top's static IR drop is 3.54% on VDD at the engines' supply pins and
  50.1% on VSS at one clock buffer in the bottom strip's top row, against
  1.8%. Its first run used bump points of an early floorplan, which the
  committed copy still held; `make signoff` now checks that copy against the
  grid step's.
- Flat timing misses setup by 33.5 ps inside the engines (the collar 8 BIST
  compare) and hold by 0.5 ps at FF in the scan modes, and the core-domain
  skew is 287 ps at SS against 100.
- In `route-e9` engine utilization is 47.3% against 48% and scan wiring
  5.07% against 5% (`e10` meets both, 48.0% and 4.92%); the block's scan
  wiring is 5.80% in `route-t3`.
- The top's hold buffers are 11.8% of its own cell area, most of them on the
  strips' scan hops and ahead of the engines' input buffers.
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
