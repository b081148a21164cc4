# Irenal-FLE

Irenal-FLE is the exact-match flow lookup engine of a 6.4 Tb/s router
flow-classification ASIC. For every packet's flow key on one of its eight key
lanes it returns, nine cycles later, whether the flow is stored and which
13-bit flow ID (one HBM record) the record-fetch stage reads. Four hardened
lookup slices of 2,048 flows each hold two lookup pipelines, and each
pipeline has its own copy of eight 256x128 SRAMs. The top level holds the
configuration decoder on a 64-bit AXI4-Stream pair, the update engine and
eight 2048x39 locator SRAMs. It is built in ASAP7 for 1.35 GHz at the SS
corner (0.63 V, 100 C).

![fle_top after routing](doc/images/fle_top_layout.png)

The picture shows `fle_top` after routing and the engineering change (run
top-38). The four slices stand along the south edge and the eight locators
in the north strip, with the update engine between the two middle locators.
The bus registers and repeaters of the engine's slice buses line the channel
under the locators. Wires, fill, taps and decap are not drawn. `doc/images/`
also holds the pictures of the slice (slice-16) and the drop maps.

## Release 1.0

Release 1.0 is the layout built by the RTL and layout scripts of commit
2ad87b6, which are unchanged in commit d175fdd. Its figures come from one
`make -j2 signoff` call on a clean clone of commit d175fdd, run here with
`TOOL_THREADS=8 SIGNOFF_JOBS=10 SLICE_SIGNOFF_JOBS=6` (runs slice-20 and
top-40, 3 h 54 min in all). The flow in that call rebuilt the slice of
slice-16 (`final.def` SHA-256 `120b07d8...`) and the top of top-31 with the
engineering change of top-38 (`41ef5ba4...`) byte for byte.

- **`fle_slice` is signed off.** Run slice-20 reports SIGNOFF PASS with 27
  checks passed, in 21 minutes beside the top's flow.
- **`fle_top` is not signed off.** Run top-40 reports SIGNOFF OPEN with 28
  checks passed and two open, `ir` and `goals`, each listed in
  `signoff/pending`. Every check that judges the layout passes. This covers
  timing at every corner in both modes (setup +10.5 ps at SS, hold +5.3 ps
  at FF), slew and capacitance with no pin over, port skew (21.0 ps against
  37.0 ps), DRC on 688 of the die's 3,440 windows, LVS, routing, the grid,
  and the testbench and its planted fault on the netlists. The two IR items
  keep a reason starting 'tool:', because signoff 1.6d draws each slice at
  one node, which run top-44 found again with the same figures on a
  byte-identical rebuild of the layout. The update engine's two goals are
  missed.
- The project's own checks in the same call pass, except flat timing
  (-5.84 ps at `key_ready[2]`) and `make ir-top` (VSS 1.733% against 1.4%).
  The checks that pass are the flow gate, the floorplan check, equivalence
  of both final netlists, scan shift through all 44 chains, the four-state
  reset run, the SLVT share (10.0%) and the idle power ratio (5.67%). The
  hand-off views are not part of the call, and were checked on the same
  layout in run handoff-03.

The open items are the misses in the table below and in `signoff/pending`,
which gives each miss with its figure, its cause and the attempts made.

## Targets and results

Each figure names the run that made it. Runs slice-20 and top-40 are the
sign-off command's runs in the `make signoff` call of release 1.0. The
other figures come from the project's own checks in the same call, on the
final layouts of slice-16 and top-38 (top-31 with the engineering change),
unless the row names another run.

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock at SS, slice (extracted, 5% OCV, uncertainty) | setup and hold slack at least 0 | setup +9.8 ps (`upd_wdata[390]` into the agent), hold +10.5 ps at FF, both modes | sign-off slice-20 | met |
| core clock, top, sign-off | setup and hold slack at least 0 | setup +10.5 ps at SS (`u_locator.pair_rdata_q[309]` to `u_locator.rdata_q[75]`), hold +5.3 ps at FF, both modes | sign-off top-40 | met |
| core clock at SS, top, flow | setup slack at least 0 | -0.1 ps (TNS -0.1 ps), hold +11.9 ps after the engineering change, measured with the flow's own extraction, which reads slightly worse than the sign-off's | top-38 | missed in the flow only |
| flat timing across both levels (own check) | slack at least 0, both modes, SS and FF | func SS setup -5.84 ps (TNS -22.55 ps) from `u_slice1/u_agent.key_ready[0]` to `key_ready[2]`, FF hold +3.90 ps. The slice's views give its `key_ready` launch without derate and about 32 ps earlier, which is why the sign-off and the flow pass the same path | `make flat-timing` with the parasitics of top-40 | missed |
| latency, key accepted to result | at most 9 cycles | 9 in every bench run | testbench, sign-off bench | met |
| lookups per cycle, less one per table write | write-stall excess 0 | 224 in the workload run, 2,072 in the rebuild of `+test=seed_clear` | testbench | missed |
| sustained lookup rate | recorded | 7.850 keys per cycle | `+test=workload` | recorded |
| insertion with all migrations | at most 64 cycles | 37 without residents, 133 for 16 movers | `+test=worst_insert` | missed |
| flows per slice | 2,048 | 2,048 of 2,048 stored and found on both lanes after a PRESET rebuild. With cleared counters the median is 255 before the first refusal, which is documented behaviour | `+test=seed_clear`, model tests `fill` and `preset` | met through the rebuild rule |
| SLVT share of cells | at most 35% | 10.0% of the design (slice 8.1%, top's own cells 14.5%) | `make vt-share` on top-38 | met |
| idle standard-cell power | at most 15% of full load | 5.67% (11.84 of 208.65 mW at SS, busy window 3,714 to 6,263 ns, idle window 6,279 to 6,574 ns of `+test=workload`) | `make power-ratio` on top-38 | met |
| static IR drop, slice share (estimate) | 1.0% at peak | VDD 0.512%, VSS 0.469% | sign-off slice-20 | met |
| static IR drop, top share (estimate) | 1.4% at peak | 3.172% (VDD) and 4.785% (VSS) in the sign-off at the slices' single nodes, listed with a reason starting 'tool:'. The own check, with each slice's current spread over its pins, gives VDD 1.203% and VSS 1.733% in the die's south corners | sign-off top-40, `make ir-top` on top-38 | missed |
| outline | about 2.5 to 1 | 853.038 x 399.87 um, 2.13 to 1 | top-26, the outline of every run since | missed |
| die area goals | slice 39,450 um2, top 358,000 um2 | slice 39,414 um2, top 341,104 um2 | sign-off slice-20, top-40 | met |
| utilization, keep-outs | 62% at the start | slice 77.7% of the free area at the end, top 10.5%. No cell is placed in a macro halo | `make layout-figures` on top-38 | recorded |
| clock insertion delay | recorded | slice 292 to 358 ps at its registers (mean 336 ps). Top `core_clk` 273 to 643 ps over its registers and the slices' clock pins (mean 599 ps), `cfg_clk` 325 to 343 ps | `make layout-figures` on top-38 | recorded |
| port skew at the sign-off | at most 37.0 ps in func mode | slice 23.9 ps, top 21.0 ps | sign-off slice-20, top-40 | met |
| slew and capacitance | Liberty's limits, 0.32 ns slew | none over at either level. The top's worst is 0.311 ns at SS, against 196 pins over on top-31 before the engineering change (run top-36) | sign-off slice-20, top-40 | met |
| equivalence of the final netlists with the RTL | proved | both levels proved | `make equivalence` on top-38, sign-off equiv | met |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.1% | sign-off slice-20, top-40 | met |
| mutants | sign-off's bars | slice 28 of 30 and 17 of 20, top 100% in the first draw and 95% of the control draw. The survivors left change nothing at the top's ports (below) | sign-off slice-20, top-40 | met |
| scan shift through every chain | every chain passes | 36 chains at the top (51,228 flops) and 8 in the slice (8,799) | `make scan-shift` on top-38 | met |
| no control output unknown after reset | none unknown | none in 2,300 cycles (top) and 400 (slice) | `make four-state` on top-38 | met |
| memory BIST on the netlist, planted fault | BIST passes, the fault fails it | the bench and its BIST run pass on the synthesized and final netlists of both levels, and the planted fault makes the bench fail (faults check) | sign-off gatesim of slice-20 and top-40 | met |
| DRC and LVS | no class beyond a stock block's | Both pass in the slice. At the top, LVS passes (7 of 7) with the metal traced to the cells' pins, because the kit has no LVS deck. DRC finds no judged marker in the 688 of 3,440 windows that its deck ran on, and the routing check passes (5 of 5) | sign-off slice-20, top-40 | met |
| hand-off views | views of both levels, each checked | abstract and budget checks pass on both levels, and every SDC, netlist and SPEF reads back | `make handoff` on top-38 (`runs/handoff-03.rst`) | met |

`runs/` holds the table of layout runs and a record of each run that decided
something. Among them are these records:

- `runs/top-40.rst`, this release's `make signoff` call
- `runs/top-39.rst`, the first whole sign-off of the release layout
- `runs/top-44.rst`, the top's IR items run again on a rebuild of it
- `runs/top-41.rst` to `runs/top-43.rst` and `runs/slice-21.rst` to
  `runs/slice-23.rst`, the grid and `key_ready` trials after the release
- `runs/top-38.rst`, the engineering change
- `runs/top-36.rst`, the sign-off of top-31 before the change
- `runs/handoff-03.rst`, the hand-off views

`runs/signoff_excerpts.rst` holds the sign-off command's printed results,
and `runs/signoff.csv` the figures of the recorded runs.

## RTL freeze

The RTL was frozen once the first full pass had run. Each change since then
names its report in the commit that made it. The top's clock gates are the
fix for the idle power ratio of 16.76% on top-20. The slice's key and request
registers moved onto leaf gates, with `key_ready` on the free clock, to fix
the top's setup miss of 35.0 ps at the slices' key inputs in run top-21.

The outline moved from the frozen 792.45 x 415.53 um (1.91 to 1) to
853.038 x 399.87 um (2.13 to 1) after three attempts (`runs/slice-13.rst`,
`runs/slice-14.rst`, `runs/slice-16.rst`, `runs/top-25.rst`). The
specification (Floorplan) derives the new outline.

## State

These parts are closed:

- the specification and interface
- the reference model and its tests
- the RTL of both levels at full size (`PIPES` = 2, 72 SRAMs)
- the testbench, whose twelve runs all pass on the RTL and, in sign-off, on
  the netlists of both levels
- constraints for both modes at both levels
- the flow from synthesis to GDS, with an engineering change stage on the
  routed top
- the hand-off views of both levels (`make handoff`, described in
  `doc/integration.rst`)

The slice is signed off. At the top, every timing, slew, port skew, DRC, LVS
and routing item of the sign-off passes, as do the idle power ratio, the SLVT
share, equivalence, scan shift and the four-state reset run.

These items are open, each with its figure and cause in `signoff/pending`:

- The update engine's two goals, write-stall excess and the worst insert.
  The engine runs one command at a time. The pipelined engine that meets
  both is planned in the specification (Update engine) and reviewed in the
  design review. Its RTL is not part of this release, because with it the
  slice's global route overflows where the second pipeline's pointer words
  travel to the table agent.
- The top's IR drop. The sign-off draws each slice's current at one node,
  so both of its IR items carry a reason starting 'tool:', and the project's
  own check, `make ir-top`, stands in for them. That check meets the 1.4%
  share on VDD (1.203%) and misses it on VSS (1.733%) in the die's two south
  corners, whose bump sites both belong to VDD. Three grids were tried.
  Denser VSS straps on M7 over every slice gave 1.298% but cost the routing
  of the engine's buses (run top-37). Handing the corners' VDD M8 to VSS
  moved the miss to VDD (run top-41). VSS straps over the end slices' outer
  south corners alone give 1.388% (run top-42), and their layout routes
  clean (run top-43), but it came with the slice below, so it is not
  adopted yet.
- Flat timing across both levels, -5.84 ps at `key_ready[2]`. The slice's
  view is written without the derate on its clock-to-output arcs, which
  hides the miss from the top's flow and sign-off. A slice with its own
  375 ps `key_ready` budget passes flat timing (+5.78 ps, runs slice-21 and
  top-43), but fails port skew at its sign-off, 42.0 ps against 37.0 ps at
  the table agent's write-data registers (run slice-22). A tighter skew
  bound on its tree fixes that and costs 15 ps of setup (run slice-23).
- The outline, 2.13 to 1 against about 2.5 to 1, after three outlines.
- The flow's own setup slack at the top, -0.1 ps, where the sign-off reads
  +10.5 ps on the same layout.

These known weaknesses are not covered by a failing check:

- The engine sends each request as a one-cycle pulse, has no time-out, and
  checks `upd_ready` only before the first request of a command. A lost
  request or answer would therefore hang it until a core reset. Only reset,
  CLEAR and BIST lower `upd_ready`, and the engine never overlaps them.
- A slice lowers `upd_ready` one cycle late after it takes a CLEAR or BIST.
  The top never offers a request in that cycle (interface, Known
  limitations).
- The engine's command register loads the command FIFO's head slot on every
  idle cycle, also while the decoder writes that slot. The value is never
  used before the write pointer has crossed, but a crossing check would
  flag it.
- A PRESET or DELETE response leaves about six cycles before its table write
  lands. That keeps a 3-cycle margin at 500 MHz `cfg_clk` and 1.35 GHz
  `core_clk`. It falls as `core_clk` slows toward `cfg_clk` and turns
  negative a little below it, so the interface's ordering rule (What a
  lookup sees) holds only while `core_clk` is at least as fast as `cfg_clk`.
- The slice's Liberty view counts its input budgets from the reference
  register's late arrival. It reads about 30 ps better on input setup and
  16 ps better on input hold than the slice's own netlist timed with its
  SDC, and its clock-to-output arcs carry no derate (`runs/handoff-01.rst`).
- ASAP7 has one set of extraction rules, so the slow and fast parasitics
  are the same file. The flow's extraction reads the top's worst path about
  11 ps worse than the sign-off's (-0.1 ps against +10.5 ps on top-38), and
  the cause was not traced.
- The slice's scan chains start and end at its south-edge pins beside the
  clock. Each chain therefore runs from the middle of the south edge to its
  band and back.
- The mutant survivors argued below change nothing at the top's ports, and
  they stay survivors for that reason.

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
  waiting 2,048 cycles for the locators' own clear and reads no agent
  answer, and the extra pulse never reaches the top's ports.

## What you need

- The sign-off command `signoff`, which judges the design. Only its
  SIGNOFF PASS counts as signed off.
- Verilator, Yosys, OpenROAD, KLayout, `jq` and the ASAP7 platform of
  OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
- The team's synthesis, layout, simulation and equivalence tools. Their
  versions, and which tool runs each step, are in `tools/README.rst`.
- ImageMagick's `convert` for `make doc-images`.
- Pillow in the system Python 3 for `make ir-maps`
  (`python3 -m pip install pillow`).
- SciPy and Pillow in the system Python 3 for `make ir-top`
  (`python3 -m pip install scipy pillow`).

## How to run

| command | what it does |
|---|---|
| `make test` | the CI checks (below) |
| `make tb-run` | the twelve testbench runs |
| `make model-tests` | the reference model's own tests |
| `make flow` | both levels to GDS, with the slice's views, the layout pictures and the top's bump list |
| `make flow-gate` | `make flow`, then the figures of both final layouts against `signoff/pending` |
| `make check-floorplan` | the top's layout against the floorplan and scan targets, and the wrong case in `tests/cases/floorplan`, which must fail. It reads the final DEF unless `FLOORPLAN_DEF` names another one |
| `make handoff` | the views for chip integration of both levels, from the final layouts, with their checks (`doc/integration.rst`, Hand-off views) |
| `make equivalence` | the final netlists of both levels against the RTL, or those of the stage that `EQ_STAGE` names |
| `make scan-shift`, `make four-state` | shift through every chain, and the reset run in four states, on the final netlists or on those that `SLICE_NETLIST` and `TOP_NETLIST` name |
| `make flat-timing` | both levels timed flat, both modes at SS and FF |
| `make power-ratio`, `make vt-share`, `make layout-figures`, `make ir-maps` | idle power ratio, SLVT share, utilization, keep-outs, skew and insertion delay, and the drop maps |
| `make ir-top` | the top's static drop with each slice's current spread over its pins as its own sign-off draws it (`scripts/ir_top/README.rst`) |
| `make -j2 signoff` | the whole sign-off, with the slice's run beside the top's flow, then the top's run, then the own checks |

`make test` runs the sign-off's lock, design, bench and coverage checks on
the RTL of both levels, its mutants at the top, and the model tests. It
takes both levels through detailed routing and the routed repair, with the
slice's GDS and views, and runs the flow gate of both final layouts against
`signoff/pending`. It also runs the floorplan check on the placed top, and equivalence, scan shift and four-state runs on both final
netlists, with the broken-chain and short-reset cases that must fail.
Early sign-off of both placed levels and the small cases of the top drop
check and of the hand-off checks complete it. The top's GDS and the whole
sign-off run only with `make flow` and `make signoff`.

CI calls `.ci/run`, which installs what is missing and runs `make test`.
Checks that do not wait for each other run side by side. Those in the
background keep their output in `build/ci/`, and CI prints it at the end.
`TOOL_THREADS` (8 by default) sets the threads of synthesis, and `CI_JOBS`
(4 by default) sets the sign-off's jobs and the threads of equivalence and
simulation. Note that the layout stages take their threads from
`place(threads)` in each level's settings (8 for the slice, 4 for the top),
not from `TOOL_THREADS`.

`.ci/run` passed in 88 min (5,283 s) on a clean clone of commit cb663c2 with
an empty `HOME`, beside a whole top sign-off and another top layout run on
the same 15 cores. Its longest chain was the top's layout from synthesis
through the routed repair, which took 74 min. Detailed routing took 32 min
of that and the routed repair another 32. The layouts it built are byte for
byte those of slice-16 and top-31 (`final.def` SHA-256 `120b07d8...` and
`ba167e9a...`). The requirements aim CI at 30 minutes. CI stays over that
aim because the top's detailed routing and routed repair alone take longer
on this machine.

`build/` holds everything generated. If you want the builds outside the
checkout, make `build/` a link to a scratch folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  resets and budgets.
- `doc/interface.rst`: ports, packets and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the faults found by reviewing the design, and the
  test or run that covers each.
- `flow/README.rst`: the layout flow.
- `tools/README.rst`: the team's tools and the steps they run.
