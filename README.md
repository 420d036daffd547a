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

<img src="runs/ofec_decoder_placed.png" width="240" alt="placed top level: six engines stacked in a column under a 50 um bump array">

The picture is the placed top (run `place-t1`): six engines stacked from the
bottom, the top's logic in the bottom strip, the left margin and the top strip,
and the bump array with VDD (red) and VSS (blue) alternating.

## Status

This is the first full pass: every level is built by make from committed
files, and the checks run on the real layout as far as it exists. Nothing is
signed off. The engine is routed to GDS a second time with a balanced clock
tree (`route-e9`: no router violation; sign-off passes drc, lvs, gatesim,
equiv and crossings, and fails slack by 37.2 ps at SS on one collar's BIST
compare and by 14.4 ps of hold at one scan input, clocks on port skew and
clock slew, and electrical on 36 slew pins, with IR drop open and no
recorded row yet; `signoff/pending`). The
top has its clock trunk, scan threading and global routing on views of the
placed engine (`grt-t2`), not yet its detailed routing. RTL freeze is not
declared.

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
| engine clock arrivals, SS (registers) | 50 ps spread (plan) | 335 to 440 ps | `cts-t2` |
| engine utilization (cells, taps, banks) | 48% | 47.3% routed | `route-e9` |
| channels between engines | at most 10 um | 8.64 um | `grt-t2` |
| SLVT share, engine / top | at most 28% | 11.4% routed / 7.4% | `route-e9`, `own-p1` |
| hold-buffer area, engine / top | under 8% | 6.25% routed / 10.1% after the tree | `route-e9`, `own-p1` |
| scan chains at the block pins | 16, within 1% | 16 of 2,118 to 2,119 cells | `grt-t2` |
| scan wiring, engine / block | under 5% | 5.07% routed / 5.92% (estimated) | `route-e9`, `own-p1` |
| scan shift through every chain | exact | routed engine: 16 chains exact | `route-e9` |
| control outputs after reset, four-state | none unknown | none in 6,098 samples | `own-p1` |
| BIST hand-off, final netlist | pass clean, report stuck cell | top RTL with six routed engine netlists: pass, 4 of 4 reported | `route-e9` |
| BIST power against the workload | less | 23.9 mW against 96.0 mW | `own-p1` |
| engine static IR drop, VDD / VSS | 0.6% (engine's share) | 0.79% / 0.76% (sign-off) | `route-e9` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |
| every mode at SS and FF after routing, flat timing | see the limits | not run yet | |

Runs are recorded in `runs/runs.rst`. The bench, mutant and coverage figures
come from the RTL and testbench of commit `76b76af`; the others name their
run and its commit there. The BER figures come from the model of `a289128`.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants and
coverage in CI; TEST_PATTERNS set from synthesis; both levels through global
routing; the project's own checks written, each seen to fail on a broken
input.

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- The engine's static drop is over its share (0.79% against 0.6% in
  `route-e9`). M5 straps at twice the density halved it in a placed trial but
  overflowed global routing (`runs/engine-clock-tree.rst`).
- Engine utilization is 47.3% against 48%, and the engine's scan wiring is
  5.07% of its routed length against 5% (`route-e9`).
- The routed engine misses setup by 37.2 ps on a collar's BIST compare and
  hold by up to 14.4 ps at one scan input; port registers spread 73.5 ps
  from the mean (limit 50) and 26 clock pins slew 131 ps at TT (limit 60);
  36 pins break the slew limit. The post-route ECO (`make engine-eco`) is
  written but has not run.
- The top's hold buffers are 10.1% of its own cell area, and its clock taps
  spread more than the 30 and 20 ps of the plan (`grt-t2`).
- The engine's registers still spread 105 ps at SS after the tree, against
  the 50 ps that the plan gives an engine.
- Six mutants survive, three a level (`runs/mutants.rst`).
- Not run yet on routed databases: the top's routing and sign-off, flat
  timing, the top's scan shift and the BIST run with the top's netlist. The
  RTL is not frozen.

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
| `make engine-final`, `make engine-eco` | the engine to GDS, and the post-route ECO in the flow variant `eco` |
| `make top-place-repair top-cts top-global-route top-route top-final` | the top, stage by stage, on the engine views |
| `make sims`, `make sims-breaks` | four-state, scan shift, memory BIST and BIST power runs, and each on its broken input |
| `make engine-targets top-targets`, `make layout-targets-break` | utilization, SLVT, hold buffers, chains, scan wiring, channels, and the negative tests |
| `make flat-timing`, `make flat-timing-break` | flat timing of the top with six engines, every mode at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and every own check |

`build/` is where every result goes; make it a link to a folder outside the
checkout.
