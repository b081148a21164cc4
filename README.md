# Irenal-FLE

Irenal-FLE is the exact-match flow lookup engine of a 6.4 Tb/s router
flow-classification ASIC. For every packet's flow key on one of its eight key
lanes it returns, nine cycles later, whether the flow is stored and which
13-bit flow ID (one HBM record) the record-fetch stage reads. Four hardened
lookup slices of 2,048 flows each hold two lookup pipelines with their own
copy of eight 256x128 SRAMs. The top level holds the configuration decoder on
a 64-bit AXI4-Stream pair, the update engine and eight 2048x39 locator SRAMs.
It is built in ASAP7 for 1.35 GHz at the SS corner (0.63 V, 100 C).

![fle_top after routing](doc/images/fle_top_layout.png)

The picture shows `fle_top` after routing (run top-26): the four slices along
the south edge, the eight locators standing in the north strip, and the update
engine between the two middle locators. Fill covers every free site, and wires
are not drawn. `doc/images/` also holds the slice (still the picture of
slice-10) and the drop maps of runs slice-12 and top-21.

**The design is not signed off.** This commit moves both levels to a new
outline: slices of 203.31 x 193.86 um with a 17 um strip for the hash under
full-height macro rows, and a die of 853.038 x 399.87 um (2.13 to 1, the
frozen die was 1.91 to 1; `runs/slice-13.rst`, `runs/slice-14.rst`,
`runs/top-24.rst`, `runs/top-25.rst`). The slice, with its key and request
registers on leaf clock gates and `key_ready` on the free clock
(`runs/slice-16.rst`), is **SIGNOFF PASS** in run slice-17 (27 checks passed,
IR 0.52% against its 1.0% share). The top's layout of this commit (run
top-26) routes with no violation and ends the flow at -1.7 ps setup (TNS
-2.6 ps) and +10.8 ps hold. It has not been through the sign-off command
yet: the top rows of the table below and the top's rows in `signoff/pending`
are still those of run top-21 on the frozen outline, and say so.

## Targets and results

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock at SS, slice (extracted, 5% OCV, uncertainty) | setup and hold slack at least 0 | setup +5.7 ps, hold +1.0 ps | sign-off slice-12 | met |
| core clock at SS, top | setup and hold slack at least 0 | setup -11.2 ps (the four `key_ready` outputs), hold +12.5 ps; the flow takes its port budgets' reference register before parasitics are loaded, so these differ from the sign-off's (`runs/top-22.rst`) | top-20 (flow) | missed |
| core clock, top, sign-off | setup and hold slack at least 0 | setup -35.0 ps at SS on 82 ends, the slices' `key_valid`, `key_flow` and `key_tag` inputs; every hold item passes, shift mode included | sign-off top-21 | missed |
| flat timing across both levels (own script) | slack at least 0, both modes, SS and FF | func SS setup -24.5 ps at the slices' `key_valid` leaf gates; hold -5.2 ps at FF in both modes at `res_flow_id[70]`; shift SS passes | `make flat-timing` on top-20 | missed |
| latency, key accepted to result | at most 9 cycles | 9 in every bench run | testbench, sign-off bench | met |
| lookups per cycle, less one per table write | write-stall excess 0 | 224 in the workload run | `+test=workload` | missed |
| sustained lookup rate | recorded | 7.850 keys per cycle | `+test=workload` | recorded |
| insertion with all migrations | at most 64 cycles | 37 without residents, 133 for 16 movers | `+test=worst_insert` | missed |
| flows per slice | 2,048 | median 255 before the first refusal with cleared counters; 2,048 of 2,048 after a PRESET rebuild, all found on both lanes of slice 1 in the testbench | model tests `fill`, `preset`; `+test=seed_clear` | missed without PRESET |
| SLVT share of cells | at most 35% | 14.4% of the design (slice 14.2%, top's own logic 14.9%) | `make vt-share` on top-20 | met |
| idle standard-cell power | at most 15% of full load | 16.76% (38.6 of 230.6 mW at SS) | `make power-ratio` on top-20 | missed |
| static IR drop, slice share (estimate) | 0.3% at peak | VDD 1.230%, VSS 1.517% | sign-off slice-12 | missed |
| static IR drop, top share (estimate) | 2.1% at peak | VDD 6.718%, VSS 6.833% at the slices' supply nodes as the sign-off places them; away from the slices 2.55% (VDD) and 2.88% (VSS) in the south strip | sign-off top-21 | missed |
| outline | about 2.5 to 1 | 792.45 x 415.53 um, 1.91 to 1 | top-20 | missed |
| utilization, keep-outs | 62% at the start | slice 78.6% of the free area at the end, top 11.4%; no cell in a macro halo | `make layout-figures` on top-20 | recorded |
| clock skew and insertion delay | max skew 60 ps (slice), 30 ps (top) | slice 60.0 ps, 341 to 393 ps; top `core_clk` pins 258 to 687 ps with the slices' pins (mean 651 ps); the sign-off's port skew at the top is 45.4 ps against 37.0 ps | `make layout-figures` on top-20, sign-off top-21 | recorded, port skew missed |
| equivalence of the final netlists with the RTL | proved | both levels proved | `make equivalence` on top-20, sign-off equiv | met |
| coverage | 90% of lines and branches | top 99.8% and 99.1%, slice 100% and 100% | sign-off slice-12, top-21 | met |
| mutants | sign-off's bars | top 30 of 30 and 19 of 20, slice 28 of 30 and 17 of 20; the survivors left change nothing at the top's ports (below) | sign-off's mutants item on this commit's bench; slice-12 and top-21 had the top at 28 and 17 | met |
| scan shift through every chain | every chain passes | 36 chains at the top (51,220 flops), 8 in the slice | `make scan-shift` on top-20 | met |
| no control output unknown after reset | none unknown | none in 2,300 cycles (top) and 400 (slice) | `make four-state` on top-20 | met |
| memory BIST on the netlist, planted fault | BIST passes, the fault fails it | the bench and its BIST run pass on the netlists of both levels (gatesim); the planted locator fault makes the top's bench fail (faults) | sign-off slice-12, top-21 | met |
| DRC and LVS | no class beyond a stock block's | slice: both pass; top: LVS passes, DRC has 32 markers of the M9 maximum width (2 um) on the grid's 5.6 um straps | sign-off slice-12, top-21 | slice met, top missed |

`runs/` holds the table of layout runs and a record of each run that decided
something. `runs/signoff_excerpts.rst` has the sign-off command's printed
results, and `runs/signoff.csv` the figures of the recorded runs.

## RTL freeze

The RTL is frozen at the commit that declared it here. The outline is fixed
at 792.45 x 415.53 um (329,287 um2), derived in the specification (Floorplan)
from the slice's cell area at 62% utilization. Later RTL changes need a
reason from a report, a review or a failing test, and the commit that makes
one names it.

The top's clock gates were added after the freeze, for the idle power ratio
of 16.76% that `make power-ratio` measured on the final netlists of top-20.
Synthesis of the top and the testbench have been run with them, but the
layout, the equivalence check and the sign-off runs in the table above are
still those of the RTL without them.

## State

Closed: the specification and interface, the reference model and its tests,
the RTL of both levels at full size (`PIPES` = 2, 72 SRAMs), the testbench
(twelve runs, all passing on the RTL, and in sign-off on the netlists, with a
BIST run that reports planted SRAM faults), constraints for both modes at both
levels, and the flow from synthesis to GDS and hand-off views at both levels.
Both levels have been through the whole sign-off run (`runs/signoff_excerpts.rst`).

Open, each with its figure in `signoff/pending`:

- the top's setup at the slices' key inputs. The slice captures `key_valid`,
  `key_flow` and `key_tag` on its early clock branch and launches
  `key_ready` from behind its root gate, so at the slice's pins the two
  300 ps handshake budgets leave about nothing between them, and no placement
  of the slices' clock in the top meets both (`runs/top-20.rst`,
  `runs/top-22.rst`). The slice has to launch `key_ready` earlier or capture
  its keys later;
- the flow's port budgets: the flow picks the reference register at the mean
  clock arrival before any parasitics are loaded, up to 130 ps earlier than
  the sign-off's, so its repair and its reports at the ports disagree with
  the sign-off (`runs/top-22.rst`);
- the top's M9 straps of 5.6 um, against a maximum width of 2 um;
- the port skew of the top's result registers, 243 slew misses at the top,
  the IR drop of both levels, the idle power ratio, write-stall excess, the
  worst insertion time, the capacity without PRESET, and the outline ratio,
  as in the table.

Known weaknesses, not yet covered by a failing check:

- hold repair at the top's global route inserted 16,599 buffers for 1,799
  ends, most on the slices' answer paths, whose top registers are clocked
  about 330 ps after the slices' clock pins (`runs/top-18.rst`,
  `runs/top-20.rst`);
- the two buffers at each slice's clock pin (top-20) are kept in the layout
  that was signed off, although top-21 showed that they gained little at
  sign-off; the layout without them (top-22) read worse there;
- the slice's hold margin at sign-off is +1.0 ps, inside the 8 ps hold
  uncertainty but with no margin of its own;
- the slice's scan chains start and end at its south-edge pins beside the
  clock, so each chain runs from the middle of the south edge to its band and
  back;
- flat timing reads one extraction for both corners, and counts the port
  budgets from the mean over the registers of both levels, which is later
  than the sign-off's mean over the top's own registers;
- six mutant survivors change nothing at the top's ports, as argued under
  Mutants that no test can catch below, so they stay survivors;
- the sign-off's IR analysis draws each slice's current at one node at the
  slice's centre, fed along the slice's M6 pin stripes, which is where the
  top's worst drop lies; the drop maps show it. `make ir-top` spreads each
  slice's current over its pins instead, and its figure is in
  `signoff/pending`.

## Mutants that no test can catch

Each of these survivors was also applied by hand to a copy of the RTL, and
every testbench run passed with it.

- Top, the slice-select bit of the engine's locator start
  (`agent_ready[cmd_q.slice]` read as slice 2 or 3). The engine starts the
  locator clear or march of a CLEAR or BIST only when the command's slice is
  ready. It runs one command at a time and waits for every CLEAR and BIST to
  finish, so all four slices' agents are ready whenever it issues one, and
  reading another slice's bit gives the same start.
- Slice, the BIST term of `march_pending` at the request stage. Without it,
  `upd_ready` falls one cycle later after a BIST is taken, while `key_ready`
  still falls through the table-write term. The engine sends nothing to a
  slice until its BIST answers, so the late `upd_ready` is never used. The
  same term at the two later stages is caught by `+test=bist`.
- Slice, the `read_f` term of the agent's busy flag and the two terms of the
  root gate's busy flag. Each of them holds the root gate open in every
  cycle. The slice then runs as it would without the gate, which changes its
  power and not its results.
- Slice, the march unit's start in the logic of `respond`. The mutant also
  answers the table clear after reset. At that time the engine is still
  waiting 2,048 cycles for the locators' own clear and reads no agent answer,
  so the extra pulse never reaches the top's ports.

## What you need

- The sign-off command `signoff`, which judges the design. Only its
  SIGNOFF PASS counts as signed off.
- Verilator, Yosys, OpenROAD, KLayout, `jq` and the ASAP7 platform of
  OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
- The team's synthesis, layout, simulation and equivalence tools. Their
  versions, and which tool runs each step, are in `tools/README.rst`.
- ImageMagick's `convert` for `make doc-images`, and Pillow in the system
  Python 3 for `make ir-maps` (`python3 -m pip install pillow`).
- SciPy and Pillow in the system Python 3 for `make ir-top`
  (`python3 -m pip install scipy pillow`).

## How to run

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench, coverage and mutants; model tests; the top drop check's and the hand-off checks' small cases; both levels to GDS; the flow results against `signoff/pending`; the floorplan check; equivalence; scan shift and four-state runs; early sign-off of both levels |
| `make tb-run` | the twelve testbench runs |
| `make model-tests` | the reference model's own tests |
| `make flow` | both levels to GDS, with the slice's views, the layout pictures and the top's bump list |
| `make handoff` | the views for chip integration of both levels, from the final layouts, with their checks (`doc/integration.rst`, Hand-off views) |
| `make equivalence` | the final netlists of both levels against the RTL |
| `make scan-shift`, `make four-state` | shift through every chain, and the reset run in four states, on the final netlists |
| `make flat-timing` | both levels timed flat, both modes at SS and FF |
| `make power-ratio`, `make vt-share`, `make layout-figures`, `make ir-maps` | idle power ratio, SLVT share, utilization, keep-outs, skew and insertion delay, and the drop maps |
| `make ir-top` | the top's static drop with each slice's current spread over its pins as its own sign-off draws it (`scripts/ir_top/README.rst`) |
| `make signoff` | the whole sign-off, slice first |

`build/` holds everything generated. Make it a link to a scratch folder if
you want the builds outside the checkout.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  resets and budgets.
- `doc/interface.rst`: ports, packets and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the faults found by reviewing the design, and the
  test or run that covers each.
- `flow/README.rst`: the layout flow.
- `tools/README.rst`: the team's tools and the steps they run.
