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

The picture shows `fle_top` after routing (run top-18): the four slices along
the south edge, the eight locators standing in the north strip, and the update
engine between the two middle locators. Fill covers every free site, and wires
are not drawn. `doc/images/` also holds the slice and the drop maps.

**The design is not signed off.** Both levels run from the committed
scripts to GDS. The sign-off command ran whole on the slice (run slice-11)
and was started whole on the top (run top-19). The slice fails only its static IR drop. The top fails
setup on its `key_valid` inputs by 34 ps, hold in shift mode at one scan
input, slew limits on 151 pins and clock slew on 24, one port buffer and IR
drop. The top's DRC, LVS, routing and planted-fault checks had not reported
when this state was handed in, so they are not yet measured at the top.
Every failure stands in `signoff/pending` with its figure and cause.

## Targets and results

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock at SS, slice (extracted, 5% OCV, uncertainty) | setup and hold slack at least 0 | setup +5.7 ps, hold +1.0 ps | sign-off slice-11 | met |
| core clock at SS, top | setup and hold slack at least 0 | setup -22.2 ps (10 ends: the four slices' `key_valid`, and two engine paths), hold +10.2 ps | top-18 (flow) | missed |
| core clock, top, sign-off | setup and hold slack at least 0 | setup -34.0 ps at SS on 8 `key_valid` ends; hold in shift mode -70.3 ps (SS) to -43.8 ps (FF) at `scan_in[32]`; every other timing item passes | sign-off top-19 | missed |
| flat timing across both levels (own script) | slack at least 0, both modes, SS and FF | func SS setup -12.7 ps, func FF pass (hold +2.2 ps), shift hold -91.6 ps (SS) and -57.6 ps (FF) on the top's `scan_in` ports | `make flat-timing` on top-18 | missed |
| latency, key accepted to result | at most 9 cycles | 9 in every bench run | testbench, sign-off bench | met |
| lookups per cycle, less one per table write | write-stall excess 0 | 224 in the workload run | `+test=workload` | missed |
| sustained lookup rate | recorded | 7.850 keys per cycle | `+test=workload` | recorded |
| insertion with all migrations | at most 64 cycles | 37 without residents, 133 for 16 movers | `+test=worst_insert` | missed |
| flows per slice | 2,048 | median 255 before the first refusal with cleared counters; 2,048 of 2,048 after a PRESET rebuild | model tests `fill`, `preset` | missed without PRESET |
| SLVT share of cells | at most 35% | 13.8% of the design (slice 14.2%, top's own logic 12.9%) | `make vt-share` on top-18 | met |
| idle standard-cell power | at most 15% of full load | 16.77% (38.3 of 228.4 mW at SS) | `make power-ratio` on top-18 | missed |
| static IR drop, slice share (estimate) | 0.3% at peak | VDD 1.230%, VSS 1.516% | sign-off slice-11 | missed |
| static IR drop, top share (estimate) | 2.1% at peak | VDD 6.711%, VSS 6.826% at the slices' supply pins as the sign-off places them; 2.49% at the key-lane buffers of the south strip | sign-off top-19 | missed |
| outline | about 2.5 to 1 | 792.45 x 415.53 um, 1.91 to 1 | top-18 | missed |
| utilization, keep-outs | 62% at the start | slice 78.6% of the free area at the end, top 11.1%; no cell in a macro halo | `make layout-figures` on top-18 | recorded |
| clock skew and insertion delay | max skew 60 ps (slice), 30 ps (top) | slice 60.0 ps, 341 to 393 ps; top registers 203 to 635 ps with the slices' pins | `make layout-figures` on top-18 | recorded |
| equivalence of the final netlists with the RTL | proved | both levels proved | `make equivalence` on top-18, sign-off equiv | met |
| coverage | 90% of lines and branches | top 99.8% and 99.1%, slice 100% and 100% | sign-off coverage | met |
| mutants | sign-off's bars | top 28 of 30 and 17 of 20, slice 28 of 30 and 17 of 20 | sign-off mutants | met |
| scan shift through every chain | every chain passes | 36 chains at the top (51,220 flops), 8 in the slice | `make scan-shift` on top-18 | met |
| no control output unknown after reset | none unknown | none in 2,300 cycles (top) and 400 (slice) | `make four-state` on top-18 | met |
| memory BIST on the netlist, planted fault | BIST passes, the fault fails it | slice: the bench and its BIST run pass on the netlists (gatesim); top: gatesim passes (24 items); the planted locator fault is judged by the top's `faults` check, see `runs/signoff_excerpts.rst` | sign-off gatesim and faults, top-19 | not yet measured at the top |
| DRC and LVS | no class beyond a stock block's | slice: both pass; top: see `runs/signoff_excerpts.rst` | sign-off slice-11, top-19 | slice met, top not yet measured |

`runs/` holds the table of layout runs and a record of each run that decided
something. `runs/signoff_excerpts.rst` has the sign-off command's printed
results, and `runs/signoff.csv` the figures of the recorded runs.

## RTL freeze

The RTL is frozen at the commit that declared it here. The outline is fixed
at 792.45 x 415.53 um (329,287 um2), derived in the specification (Floorplan)
from the slice's cell area at 62% utilization. Later RTL changes need a
reason from a report, a review or a failing test, and the commit that makes
one names it.

## State

Closed: the specification and interface, the reference model and its tests,
the RTL of both levels at full size (`PIPES` = 2, 72 SRAMs), the testbench
(twelve runs, all passing on the RTL, and in sign-off on the netlists, with a
BIST run that reports planted SRAM faults), constraints for both modes at both
levels, and the flow from synthesis to GDS and hand-off views at both levels.
Both levels have been through the whole sign-off run (`runs/signoff_excerpts.rst`).

Open, each with its figure in `signoff/pending`:

- the top's setup timing: the slices' `key_valid` inputs miss by 20 to 28 ps,
  because the slice captures them on its early clock branch while the top
  counts its budget from its own registers' mean arrival (`runs/top-18.rst`);
- the top's hold in shift mode on its `scan_in` ports (flat timing), since the
  top's flow holds `scan_en` at 0 and so repairs no shift path;
- the IR drop of both levels, the idle power ratio, write-stall excess, the
  worst insertion time, the capacity without PRESET, and the outline ratio, as
  in the table.

Known weaknesses, not yet covered by a failing check:

- hold repair at the top's global route inserted 14,208 buffers, most on the
  slices' answer paths, whose top registers are clocked about 330 ps after the
  slices' clock pins (`runs/top-18.rst`);
- the slice's hold margin at sign-off is +1.0 ps, inside the 8 ps hold
  uncertainty but with no margin of its own;
- the slice's scan chains start and end at its south-edge pins beside the
  clock, so each chain runs from the middle of the south edge to its band and
  back;
- flat timing reads one extraction for both corners;
- the mutant survivors at the top (a constant index of `upd_rsp_fail_q` in the
  OR of the answers, a raised-counter compare in slice 1's agent, the reset
  bridge's acknowledge term, a slice-select bit of the engine's locator start,
  and an SRAM wrapper's march select) and in the slice (the agent's BIST term
  of `march_pending`, its `read_f` busy term, the march unit's start, and two
  terms of the root gate's busy flag) have no test that catches them yet;
- the slice's IR maps show the drop in the logic channels between its SRAM
  columns and in the south hash strip.

## What you need

- The sign-off command `signoff`, which judges the design. Only its
  SIGNOFF PASS counts as signed off.
- Verilator, Yosys, OpenROAD, KLayout, `jq` and the ASAP7 platform of
  OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
- The team's synthesis, layout, simulation and equivalence tools. Their
  versions, and which tool runs each step, are in `tools/README.rst`.
- ImageMagick's `convert` for `make doc-images`, and Pillow in the system
  Python 3 for `make ir-maps` (`python3 -m pip install pillow`).

## How to run

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench, coverage and mutants; model tests; both levels to GDS; the flow results against `signoff/pending`; the floorplan check; equivalence; scan shift and four-state runs; early sign-off of both levels |
| `make tb-run` | the twelve testbench runs |
| `make model-tests` | the reference model's own tests |
| `make flow` | both levels to GDS, with the slice's views, the layout pictures and the top's bump list |
| `make equivalence` | the final netlists of both levels against the RTL |
| `make scan-shift`, `make four-state` | shift through every chain, and the reset run in four states, on the final netlists |
| `make flat-timing` | both levels timed flat, both modes at SS and FF |
| `make power-ratio`, `make vt-share`, `make layout-figures`, `make ir-maps` | idle power ratio, SLVT share, utilization, keep-outs, skew and insertion delay, and the drop maps |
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
