# Irenal-FLE

Irenal-FLE is the exact-match flow lookup engine of a 6.4 Tb/s router
flow-classification ASIC. For every packet's flow key on one of its eight key
lanes it returns, eight cycles later, whether the flow is stored and which
13-bit flow ID (one HBM record) the record-fetch stage reads. Four hardened
lookup slices of 2,048 flows each hold two lookup pipelines with their own
copy of eight 256x128 SRAMs; the top level holds the configuration decoder on
a 64-bit AXI4-Stream pair, the update engine and eight 2048x39 locator SRAMs.
It is built in ASAP7 for 1.35 GHz at the SS corner (0.63 V, 100 C).

![fle_top after detailed placement](doc/images/fle_top_placed.png)

The picture shows `fle_top` after detailed placement (run top-09): the four
slices along the south edge, the eight locators standing in the north strip.

**The design is not signed off.** The flow ends at detailed placement at both
levels; clock trees, routing and the whole sign-off run are the next step.
The figures below were measured on the commit that last changed this table.

## Targets and results

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock at SS, placed (ideal clocks, 5% derates, uncertainty) | 0.7407 ns | slice WNS +27.2 ps, top WNS +31.6 ps | runs slice-04, top-09 | placed only |
| latency, key accepted to result | at most 9 cycles | 8 cycles in every bench run | testbench, all runs | met |
| lookups per cycle, less one per table write | write-stall excess 0 | 224 in the workload run | testbench `+test=workload` | missed |
| sustained lookup rate | recorded | 7.823 keys per cycle | testbench `+test=workload` | recorded |
| insertion with all migrations | at most 64 cycles | 32 without residents, 124 for 16 movers | testbench `+test=worst_insert` | missed |
| flows per slice | 2,048 | median 255 before the first refusal with cleared counters; 2,048 of 2,048 after a PRESET rebuild | model tests `fill`, `preset` | missed without PRESET |
| SLVT share of cells | at most 35% | 10.0% on the placed slice | run slice-04 | placed only |
| idle standard-cell power | at most 15% of full load | not measured | | open |
| static IR drop at 1.25 times peak | 3% (0.3% slice, 2.1% top) | not measured | | open |
| outline | about 2.5 to 1 | 768.3 x 402.8 um, 1.91 to 1 | run top-09 | missed |
| equivalence of the placed netlists with the RTL | proved | both levels proved | `make equivalence` | met |

Every open item stands in `signoff/pending` with its figure and cause.
The runs are recorded in `runs/`.

## State

Closed: the specification and interface, the reference model and its
tests, the RTL of both levels at full size (`PIPES` = 2, 72 SRAMs), the
testbench (twelve runs, all passing on the RTL and in the sign-off's own
build, with a BIST run that reports planted SRAM faults), constraints for both modes at both levels, and the flow through
detailed placement at both levels with placed slow-corner timing met.

Open:

- four mutants survive the top's mutant check, which passes both bars (29 of
  30 over all modules, 17 of 20 in control logic): one extra counter raised
  by RAISE in slice 1 (visible at the ports, no test yet), and three that are
  argued not to show at the ports (a locator read-select term, the
  configuration side's reset request at the minimum reset length, and a slice
  readiness check that always agrees when a command is issued);
- write-stall excess, the worst insertion time and the capacity without
  PRESET, as in the table;
- the outline ratio, set by the upright locators;
- clock trees, routing, GDS, the hand-off views, IR drop, idle power and the
  whole sign-off run, which have not been run yet;
- the top's supply drop estimate on the placed grid, 3.62% against the top's
  2.1% share (run top-07, default activity, not the workload).

## What you need

- The sign-off command `signoff`, which judges the design. Only its
  SIGNOFF PASS counts as signed off.
- Verilator, Yosys, OpenROAD, KLayout, `jq` and the ASAP7 platform of
  OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
- The team's synthesis, layout, simulation and equivalence tools. Their
  versions, and which tool runs each step, are in `tools/README.rst`.

## How to run

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench and mutants; model tests; both levels through placement; the flow results against `signoff/pending`; the floorplan check; equivalence; early sign-off of both levels |
| `make tb-run` | the twelve testbench runs |
| `make model-tests` | the reference model's own tests |
| `make flow` | both levels through detailed placement, with the slice's views |
| `make equivalence` | the placed netlists of both levels against the RTL |
| `make signoff` | the whole sign-off, slice first |

`build/` holds everything generated. Make it a link to a scratch folder if
you want the builds outside the checkout.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  resets and budgets.
- `doc/interface.rst`: ports, packets and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the faults found by reviewing the design, and the test or run that covers each.
- `flow/README.rst`: the layout flow.
