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

The picture is the routed top (run `route-t1`): six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top strip,
the core clock trunk (orange) and the bump array with VDD (red) and VSS (blue)
alternating.

## Status

This is the first full pass. Both levels are routed to GDS by make from
committed files; nothing is signed off. The engine (`route-e9`) has had a
full `signoff run`: it passes drc, lvs, gatesim, equiv and crossings and
misses slack, clocks, electrical and IR drop. The top, routed on the
engine's views with no router violation (`route-t1`), passes lock, bench,
coverage, mutants, lvs, grid, routing and constraints and misses slack,
clocks, electrical, gatesim, parasitics, drc and the engine's LEF; its full
run had not finished drc (163 of 437 windows) nor reported IR drop and a few
other checks when the session stopped (`runs/top-route.rst`). Every miss
stands in `signoff/pending`. Flat timing, the top's scan shift and every own check ran
on the routed databases. The RTL is frozen at commit `76b76af`: from here an
RTL change needs a reason from a report, a review or a failing test, and the
first such reason is listed under Open. The figures below come from the runs
named in the table, recorded in `runs/runs.rst` with their commits.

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
| top setup / hold slack, own paths | 0 | -88.1 ps / -13.4 ps (sign-off) | `route-t1` |
| every mode at SS and FF, flat timing | 0 | setup -88.1 ps (func, SS), hold -69.5 ps (scan, SS) | `flat-t2` |
| skew over the core domain, flat | 100 ps | 277.1 ps at SS, 202.4 ps at FF | `flat-t2` |
| engine clock arrivals, SS (registers) | 50 ps spread (plan) | 335 to 440 ps | `cts-t2` |
| engine utilization (cells, taps, banks) | 48% | 47.3% routed | `route-e9` |
| channels between engines | at most 10 um | 8.64 um | `route-t1` |
| SLVT share, engine / top | at most 28% | 11.4% / 7.0% | `route-e9`, `route-t1` |
| hold-buffer area, engine / top | under 8% | 6.25% / 12.2% | `route-e9`, `route-t1` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `route-t1` |
| scan wiring, engine / block | under 5% | 5.07% / 5.77% of routed length | `route-e9`, `route-t1` |
| scan shift through every chain | exact | engine and top netlists: 16 chains exact | `route-e9`, `route-t1` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cell | top and engine final netlists: pass, 4 of 4 reported at engine, bank and row | `route-t1` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.79% / 0.76% (sign-off) | `route-e9` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |

The bench, mutant and coverage figures come from the RTL and testbench of
commit `76b76af`; the others name their run, whose commit is in
`runs/runs.rst`. The BER figures come from the model of `a289128`.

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
- The top's gate-level runs of its synthesized netlist from random starts
  (seeds 1 and 3, all ones) stop in the first cycle on the engines' bank
  assertion: `window_reset_n` has no reset of its
  own, so after power-up the engines can run one step from a random state
  before their reset arrives. The fix is an RTL change (reset the register
  from the synchronized core reset), the first one after freeze.
- The routed top has clock delay buffers that share their names with their
  nets, which makes its Verilog illegal (gatesim on the final netlist, 71
  nets with partial parasitics). The flow names them apart now; the top
  must be built again to show it.
- The engine misses setup by 37.2 ps and hold by up to 14.4 ps, its port
  registers spread 73.5 ps from the mean (limit 50), 26 clock pins slew over
  60 ps, 36 pins break the slew limit and its drop is 0.79%. The post-route
  ECO (`eco-e9`, `runs/engine-eco.rst`) brought the drop to 0.607% and the
  clock slew to 6 pins, but its full re-route made setup, hold, slew and
  port skew worse, so it is not the engine the top uses. Its clock edits
  belong in the tree step.
- The top's drc found 119,224 markers in the first 163 of 437 windows, nearly
  all via rules of its grid and routing (V7.M8.AUX.2, V4.M5.AUX.2,
  V6.M7.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2). Its full sign-off run, IR drop
  with the bumps included, is still to finish.
- The top misses setup by 88.1 ps on the BIST controller's address select,
  its core reset misses removal by 59.1 ps in the scan modes, 66 ring clock
  pins slew up to 229 ps and 40 pins break the slew limit.
- Flat timing misses setup by 88.1 ps on the same BIST controller paths and
  hold by 69.5 ps in the scan modes, and the core-domain skew is 277 ps at SS
  against 100. Its first run (`flat-t1`) also timed the scan hops between
  engines, whose exception named only the engine's `scan_in` pin, which in a
  flat netlist is no endpoint; the constraints now name the SI pins at every
  level.
- Engine utilization is 47.3% against 48%, and scan wiring is 5.07% of the
  engine's and 5.77% of the block's routed length against 5%. The core is
  sized for 20% growth where `route-e9` grew 18%; sizing for 16% and ordering
  each chain by 2-opt (11% less hop length on the placed engine's flops) are
  the next attempts, not yet run through the flow.
- The top's hold buffers are 12.2% of its own cell area (582 on scan inputs
  in the strips, 420 ahead of the engines' input buffers).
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
