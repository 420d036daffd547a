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

This is a trial netlist: the full design at full size, tested against the
reference model and placed at both levels. Nothing is signed off. The
engine has been routed to GDS once (`route-e8`: 0 router violations, -94 ps
at SS, SIGNOFF FAIL on slack, clocks, electrical, IR drop and gatesim); the
top's tree and routing come next.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload | 16,000 Mb/s | 16,000 Mb/s | bench `test=workload` |
| testbench, 12 runs against the model | all pass | 12 of 12 pass, both levels | `make bench`, `make bench-engine` |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | `make mutants` |
| mutants caught, engine (all / control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make mutants` |
| line and branch coverage, top / engine | 90%, 90% | 99.0%, 98.6% / 99.3%, 99.6% | `signoff --only coverage` |
| engine cells | about 24,000 (estimate) | 32,459 with 8 test patterns | `syn-e8` |
| top's own cells | about 2,500 (estimate) | 2,375 | `syn-t1` |
| engine setup slack, placed, SS with OCV | within 5% of 1.0 ns | +107 ps | `place-e8` |
| top setup slack, placed, SS with OCV | within 5% of 1.0 ns | -4.2 ps | `place-t1` |
| engine utilization | 48% at sign-off | 44.6% placed | `place-e8` |
| channels between engines | at most 10 um | 8.1 um | `place-t1` |
| SLVT share per level | at most 28% | engine 16.8% (synthesis) | `syn-e8` |
| post-FEC BER after six engines at pre-FEC 2.0e-2 | decode at the threshold | 1.83e-2, not met | `python3 -m model.ber` |
| every mode at SS and FF, skew, IR drop, hold buffers, scan | see the limits | not run yet | |

The bench, mutant and coverage figures come from commit `baca718`. The
synthesis and placement figures come from the runs in `runs/runs.rst`, made
with the RTL of commit `1a80601`, which is the RTL of `baca718` too; the BER
figures come from the model of `a289128`.

Closed: specification, interface and review documents; bit-exact model with
memory-map enumeration; full RTL of both levels; testbench with mutants in CI;
TEST_PATTERNS set from synthesis; both levels placed within 5% of the period.

Open:
- The decoder does not reach the 2.0e-2 threshold: the rate after six engines
  is 1.83e-2 with 8 test patterns (1.07e-2 with 16). It decodes at 1.5e-2 and
  below. See the specification's Decoding performance section.
- The word map is our own, not the G.709.6 interleave, so the line format is
  not interoperable (design review S1).
- The engine is 35% over its estimated size; the record in `runs/` gives the
  cause.
- Six mutants survive, three a level; `runs/mutants.rst` says why no port
  shows them. One needs a failing bank, which only the final-netlist BIST
  simulation can inject.
- The outer banks' collar registers drift away from their banks in placement.
- The top's worst placed path (-4.2 ps) runs from the BIST controller through
  engine 5's BIST result.
- The routed engine fails sign-off: its clock tree skews the flops by
  161.5 ps, setup misses by 94 ps at one clock gate, IR drop is 1.07%, and
  gate-level runs from random starts fail (`runs/engine-route-first.rst`).
- Not built yet: the top's clock tree, scan stitching and routing, flat
  timing, and the project's own scripts of sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog of both levels |
| `sim/` | simulation model of the bank macro (it overwrites on a write) |
| `model/` | Python reference model, map checks, BER run, case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit tests |
| `constraints/` | SDC of each level, every mode |
| `flow/` | OpenROAD flow settings and hook scripts of both levels |
| `scripts/` | CI driver, floorplan and scan target check |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs
the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with numpy, all
as installed on the `chip` machine. `.ci/run` installs Icarus Verilog, make and
numpy if they are missing and fails if any other tool is absent.

## Commands

| command | what it does |
|---|---|
| `make test` | everything CI runs (the test command; about 21 minutes on 15 cores) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the top-level testbench through `signoff run --only lock,design,bench` |
| `make mutants` | testbench and mutants at both levels |
| `make engine-place`, `make top-place-repair` | the flows through placement |
| `make signoff` | every level from a clean checkout, then `signoff run` on each (not complete yet) |

`build/` is where every result goes; make it a link to a folder outside the
checkout.
