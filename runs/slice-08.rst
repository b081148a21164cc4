slice-08: first whole sign-off of the slice
===========================================

The sign-off command ran whole on the slice-07 layout (72 minutes at four
jobs). Timing, electrical limits, routing, DRC, LVS, equivalence, crossings,
netlist simulation and coverage passed. Three checks failed::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0849 % (at most 0.3), 7.59 mV at clkbuf_4_10__f__004128_ (90.936, 38.61)
            fail drop/VSS: 1.0141 % (at most 0.3), 7.1 mV at clkbuf_4_10__f__004128_ (90.936, 38.88)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for fle_slice: run once with --record, and commit it

Its figures::

    power_mw=179.62 setup_slack_ns=0.01635 hold_slack_ns=0.001034
    die_area_um2=39407 cell_area_um2=9188.6 synth_cells=48525

The drop map (``make ir-maps``) shows the drop spread over the bank channels
and the south strip: 11,552 of 103,667 cell supply pins lie beyond the 2.1 mV
share. The slice is fed at its 38 M6 pin shapes a net, so the drop lies below
M6, mostly in the M1 and M2 rails between the M5 straps, 5.4 um apart. A
rail's drop under a spread load grows with the square of that distance, so
the next run halves the M5 pitch.

The mutant survivors in the draw over all modules are the slot match of one
bank's offset bit, two march details, BIST in the agent's pending-march term
and one busy term that only keeps the clock gate open; the bench gets tests
for those visible at the ports. The record row is written by the final run
with ``--record``.

The bench in this run still had the top without its result register
(bench_latency_cycles=8); the slice's own RTL did not change after it.
