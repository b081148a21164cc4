Sign-off report excerpts
========================

Short excerpts of the sign-off command's printed result for the runs
of both levels. Each block is copied from the command's output, with the
lines for the mutant survivors left out (the README names them) and the
build folder's absolute path shortened to ``build/``. The
bracketed ``[open: ...]`` texts are the pending rows as they stood before
the run; ``signoff/pending`` now holds the new figures.

fle_slice, whole run with ``--record`` on the layout of run slice-16, rebuilt
from an empty ``build/`` (run slice-18, 71 minutes at ``-j 4``, while the
top's flow ran beside it)::

    signoff 1.6d: fle_slice (block, asap7); logs in build/signoff/fle_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  size         2 of 2 items passed, 68 s
            note: the design has 48604 of the 120000 cells planned
    PASS  structure    6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  crossings    2 of 2 items passed, 175 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 384 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 685 s
    PASS  electrical   13 of 13 items passed, 686 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 689 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 690 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       7 of 7 items passed, 803 s
            note: fakeram7_2048x39 is not placed at this level, so its views were not compared
    PASS  equiv        6 of 6 items passed, 945 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 2108 s
    PASS  rtl          7 of 7 items passed, 2218 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1280 of 29180 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_hash.part_q[0], g_lane[0].u_lane.u_hash.part_q[100], g_lane[0].u_lane.u_hash.part_q[101] and 1277 more)
    PASS  bench        15 of 15 items passed, 2273 s
            note: tested through a level above, as fle_tb.dut.u_slice0, fle_tb.dut.u_slice1, fle_tb.dut.u_slice2, fle_tb.dut.u_slice3
    PASS  routing      5 of 5 items passed, 2420 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        3 of 3 items passed, 2498 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2761 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M6; VSS over its 36 pin shapes on M6
    PASS  exceptions   3 of 3 items passed, 3304 s
    PASS  clocks       10 of 10 items passed, 3305 s
    PASS  constrained  19 of 19 items passed, 3306 s
    PASS  sdc          20 of 20 items passed, 3309 s
    PASS  gatesim      24 of 24 items passed, 3972 s
    PASS  drc          3 of 3 items passed, 3989 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
            note: 59378 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4262 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=9 bench_write_stall_excess=224 bench_insert_cycles=37 bench_lookup_rate_milli=7850 bench_busy_start_ns=3714 bench_busy_end_ns=6243 bench_idle_start_ns=6259 bench_idle_end_ns=6554 synth_cells=48699 die_area_um2=39414 core_area_um2=37717 cell_area_um2=9087.3 wire_length_um=8.8758e+05 power_mw=178.71 period_ns=0.7407 setup_slack_ns=0.009818 hold_slack_ns=0.010503 timed_endpoints=40775 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

fle_top, whole run with ``--record`` on the layout of run top-26, after the
slice's run above (run top-28, at ``-j 8``), as printed up to 3 h 50 min in,
while the run was in its routing check. Each bracketed pending text is cut
after 120 characters. The drc check's one failure is the stale pending row
of M9.W.5, which is now removed::

    signoff 1.6d: fle_top (block, asap7); logs in build/signoff/fle_top
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 91 s
            note: cells inside fle_slice are not counted
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    7 of 7 items passed, 116 s
            note: constant outputs that are listed: 8
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 411 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  coverage     3 of 3 items passed, 455 s
    PASS  crossings    7 of 7 items passed, 493 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 531 s
    PASS  grid         7 of 7 items passed, 952 s
    PASS  gatesim      24 of 24 items passed, 2230 s
    PASS  macros       11 of 11 items passed, 2465 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  parasitics   3 of 3 items passed, 2624 s
    OPEN  electrical   7 of 13 items passed, 2625 s
            fail slew/func/SS: 306 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 1.172 ns (at most 0.32), rebuffer10559/A 0.6587 ns (at most 0.32) [open: 306 pins over at SS in both modes (102 at TT, 72 at FF), worst 1.172 ns at u_locator.g_pair_rdata[3].u_rdata_gate ...]
            fail slew/func/TT: 102 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 1.075 ns (at most 0.32), rebuffer5663/A 0.597 ns (at most 0.32) [open: 306 pins over at SS in both modes (102 at TT, 72 at FF), worst 1.172 ns at u_locator.g_pair_rdata[3].u_rdata_gate ...]
            fail slew/func/FF: 72 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 1.028 ns (at most 0.32), rebuffer5663/A 0.5788 ns (at most 0.32) [open: 306 pins over at SS in both modes (102 at TT, 72 at FF), worst 1.172 ns at u_locator.g_pair_rdata[3].u_rdata_gate ...]
            fail slew/shift/SS: 306 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 1.172 ns (at most 0.32), rebuffer10559/A 0.6587 ns (at most 0.32) [open: 306 pins over at SS in both modes (102 at TT, 72 at FF), worst 1.172 ns at u_locator.g_pair_rdata[3].u_rdata_gate ...]
            fail slew/shift/TT: 102 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 1.075 ns (at most 0.32), rebuffer5663/A 0.597 ns (at most 0.32) [open: 306 pins over at SS in both modes (102 at TT, 72 at FF), worst 1.172 ns at u_locator.g_pair_rdata[3].u_rdata_gate ...]
            fail slew/shift/FF: 72 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 1.028 ns (at most 0.32), rebuffer5663/A 0.5788 ns (at most 0.32) [open: 306 pins over at SS in both modes (102 at TT, 72 at FF), worst 1.172 ns at u_locator.g_pair_rdata[3].u_rdata_gate ...]
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 2642 s
            note: paths that touch fakeram7_2048x39 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: fle_slice
    PASS  corners      11 of 11 items passed, 2645 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 2651 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
            note: not a full proof: 642 of 54515 compare points rest on 20000 random cycles (u_engine.moved_q[1], u_engine.moved_q[2], u_engine.u_hash.part_q[0] and 639 more)
    PASS  mutants      2 of 2 items passed, 2760 s
            note: control: set aside by rule, without proof, and redrawn: 98. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  power        4 of 4 items passed, 2956 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: each fle_slice counts with the 178.7 mW of its own run
            note: the power of fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    OPEN  ir           0 of 2 items passed, 4921 s
            fail drop/VDD: 3.173 % (at most 1.4), 22.2 mV at u_slice0 (103.815, 103.515) [open: tool: the sign-off draws each slice's whole 0.1787 W as one instance power at one node (psm::set_inst_power for u ...]
            fail drop/VSS: 4.7874 % (at most 1.4), 33.5 mV at u_slice3 (749.223, 105.831) [open: tool: as for drop/VDD, the sign-off reads 4.787% (33.5 mV) at u_slice3's single node (749.22, 105.83), and 2.33%  ...]
            note: static, with ideal supplies: VDD at the 1020 points of power.sources; VSS at the 1020 points of power.sources
    PASS  exceptions   3 of 3 items passed, 10339 s
    OPEN  clocks       15 of 16 items passed, 10341 s
            fail port_skew/func/SS/core_clk: 0.03925 ns (at most 0.037035), result_tag_q[114]$_DFF_P_/CLK at 0.5743, mean 0.6136; 19 of 232 port registers over [open: 39.3 ps against 37.0 ps at result_tag_q[114]/CLK (574.3 ps against a mean of 613.6 ps), 19 of 232 port registers  ...]
    PASS  constrained  19 of 19 items passed, 10341 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  sdc          23 of 23 items passed, 10348 s
    PASS  lvs          7 of 7 items passed, 11399 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: fle_slice
    FAIL  drc          3 of 4 items passed, 12270 s
            fail pending/rule/M9.W.5: nothing fails under the pending row fle_top:drc:rule/M9.W.5: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 952548 markers lie in 14 rules that stock blocks break too, and are not judged

fle_slice, whole run with ``--record`` on the same layout rebuilt from an
empty ``build/`` at commit ecdd02e (run slice-19, 39 minutes at ``-j 4``),
with the notes left out except those of DRC and IR::

    signoff 1.6d: fle_slice (block, asap7); logs in build/signoff/fle_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  macros       7 of 7 items passed, 81 s
    PASS  crossings    2 of 2 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  parasitics   3 of 3 items passed, 605 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  slack        36 of 36 items passed, 607 s
    PASS  corners      11 of 11 items passed, 607 s
    PASS  routing      5 of 5 items passed, 773 s
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  power        3 of 3 items passed, 937 s
    PASS  ir           2 of 2 items passed, 1034 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M6; VSS over its 36 pin shapes on M6
    PASS  bench        15 of 15 items passed, 1050 s
    PASS  coverage     3 of 3 items passed, 1170 s
    PASS  gatesim      24 of 24 items passed, 1852 s
    PASS  exceptions   3 of 3 items passed, 1973 s
    PASS  clocks       10 of 10 items passed, 1974 s
    PASS  constrained  19 of 19 items passed, 1974 s
    PASS  sdc          20 of 20 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 2009 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2144 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

fle_top, whole run with ``--record`` on the layout of run top-31 (run
top-32), stopped after 55 minutes; the power and IR errors come from a
second run of the slice that emptied its result folder (``runs/top-32.rst``)::

    signoff 1.6d: fle_top (block, asap7); logs in build/signoff/fle_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  placement    4 of 4 items passed, 236 s
    PASS  crossings    7 of 7 items passed, 266 s
    PASS  grid         7 of 7 items passed, 456 s
    PASS  gatesim      24 of 24 items passed, 1305 s
    PASS  macros       11 of 11 items passed, 1355 s
    PASS  parasitics   3 of 3 items passed, 1391 s
    OPEN  electrical   7 of 13 items passed, 1391 s
            fail slew/func/SS: 196 pins over; worst u_locator.g_pair_rdata[0].u_rdata_gate.u_icg/SE 0.6788 ns (at most 0.32), rebuffer10414/A 0.5578 ns (at most 0.32) [open: 211 pins over at SS in both modes (74 at TT, 49 at FF), worst 0.687 ns at u_locator.g_pair
    FAIL  slack        36 of 37 items passed, 1402 s
            fail pending/setup/func/SS: nothing fails under the pending row fle_top:slack:setup/func/SS: remove the row
    PASS  corners      11 of 11 items passed, 1404 s
    PASS  rtl          7 of 7 items passed, 1507 s
    PASS  mutants      2 of 2 items passed, 1737 s
    ERROR power        0 of 1 items passed, 1740 s
            error run: macro.report: there is no file build/signoff/fle_slice/report.json
    ERROR ir           0 of 1 items passed, 1740 s
            error run: macro.report: there is no file build/signoff/fle_slice/report.json

fle_top, whole run with ``--record`` on the release build, the layout of
run top-38 (run top-39, 2 h 31 min at ``-j 10``). The two FAIL lines are
pending rows with nothing left under them (slew and port skew), removed
from ``signoff/pending`` after the run; the bracketed pending texts are
shortened to ``[open: ...]`` here::

    signoff 1.6d: fle_top (block, asap7); logs in build/signoff/fle_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
            note: cells inside fle_slice are not counted
    PASS  design       14 of 14 items passed, 54 s
    PASS  structure    7 of 7 items passed, 60 s
            note: constant outputs that are listed: 8
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 171 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  crossings    7 of 7 items passed, 248 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 270 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 918 s
    PASS  macros       11 of 11 items passed, 1103 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  rtl          7 of 7 items passed, 1162 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
            note: not a full proof: 642 of 54515 compare points rest on 20000 random cycles (u_engine.moved_q[1], u_engine.moved_q[2], u_engine.u_hash.part_q[0] and 639 more)
    PASS  mutants      2 of 2 items passed, 1259 s
            note: control: set aside by rule, without proof, and redrawn: 98. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  parasitics   3 of 3 items passed, 1504 s
    FAIL  electrical   13 of 14 items passed, 1505 s
            fail pending/slew/*: nothing fails under the pending row fle_top:electrical:slew/*: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1512 s
            note: paths that touch fakeram7_2048x39 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: fle_slice
    PASS  corners      11 of 11 items passed, 1516 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 1593 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: each fle_slice counts with the 178.7 mW of its own run
            note: the power of fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    OPEN  ir           0 of 2 items passed, 2854 s
            fail drop/VDD: 3.1723 % (at most 1.4), 22.2 mV at u_slice0 (103.815, 103.515) [open: ...]
            fail drop/VSS: 4.7853 % (at most 1.4), 33.5 mV at u_slice3 (749.223, 105.831) [open: ...]
            note: static, with ideal supplies: VDD at the 1020 points of power.sources; VSS at the 1020 points of power.sources
    PASS  drc          3 of 3 items passed, 5910 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 960074 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 6329 s
    FAIL  clocks       16 of 17 items passed, 6329 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row fle_top:clocks:port_skew/func/SS/core_clk: remove the row
    PASS  constrained  19 of 19 items passed, 6330 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  sdc          23 of 23 items passed, 6332 s
    PASS  lvs          7 of 7 items passed, 7240 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: fle_slice
    PASS  routing      5 of 5 items passed, 8798 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_max_write_stall_excess: 2072 (at most 0) [open: ...]
            fail bench_max_insert_cycles: 133 (at most 64) [open: ...]
    PASS  faults       1 of 1 items passed, 192 s
            note: the project is over 3 GB, so its copies lack 147 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fle_top (not signed off): 27 passed; failed: clocks, electrical; open: ir, goals; not applicable: frozen, antenna, record

Release 1.0, one ``make -j2 signoff`` call on a clean clone of commit
d175fdd (3 h 54 min in all, ``TOOL_THREADS=8 SIGNOFF_JOBS=10
SLICE_SIGNOFF_JOBS=6``). The flow rebuilt slice-16's and top-38's final
layouts byte for byte.

fle_slice, run slice-20, beside the top's flow at ``-j 6``::

    signoff 1.6d: fle_slice (block, asap7); logs in build/signoff/fle_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 28 s
            note: the design has 48604 of the 120000 cells planned
    PASS  structure    6 of 6 items passed, 32 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 58 s
    stamp: build/fle_top/stamps/detail_place changed
    repair and detailed placement: fle_top
    FLOW_LEVEL=fle_top FLOW_BUILD=build/fle_top FLOW_NETLIST=build/synth/fle_top/fle_top.v FLOW_HOOKS=tools/layout_hooks.tcl laypnr -threads 8 -no_init -exit -log build/fle_top/5_placed.log flow/detail_place.tcl > /dev/null
    PASS  crossings    2 of 2 items passed, 69 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    stamp: build/fle_top/stamps/cts changed
    clock tree: fle_top
    FLOW_LEVEL=fle_top FLOW_BUILD=build/fle_top FLOW_NETLIST=build/synth/fle_top/fle_top.v FLOW_HOOKS=tools/layout_hooks.tcl laypnr -threads 8 -no_init -exit -log build/fle_top/6_cts.log flow/cts.tcl > /dev/null
    PASS  equiv        6 of 6 items passed, 123 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    stamp: build/fle_top/stamps/global_route changed
    global route: fle_top
    FLOW_LEVEL=fle_top FLOW_BUILD=build/fle_top FLOW_NETLIST=build/synth/fle_top/fle_top.v FLOW_HOOKS=tools/layout_hooks.tcl laypnr -threads 8 -no_init -exit -log build/fle_top/7_global_route.log flow/global_route.tcl > /dev/null
    PASS  macros       7 of 7 items passed, 167 s
            note: fakeram7_2048x39 is not placed at this level, so its views were not compared
    PASS  lvs          7 of 7 items passed, 186 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    stamp: build/fle_top/stamps/detail_route changed
    detailed route: fle_top
    FLOW_LEVEL=fle_top FLOW_BUILD=build/fle_top FLOW_NETLIST=build/synth/fle_top/fle_top.v FLOW_HOOKS=tools/layout_hooks.tcl laypnr -threads 8 -no_init -exit -log build/fle_top/8_route.log flow/detail_route.tcl > /dev/null
    PASS  parasitics   3 of 3 items passed, 320 s
    PASS  electrical   13 of 13 items passed, 321 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 321 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 321 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 352 s
    PASS  rtl          7 of 7 items passed, 560 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1280 of 29180 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_hash.part_q[0], g_lane[0].u_lane.u_hash.part_q[100], g_lane[0].u_lane.u_hash.part_q[101] and 1277 more)
    PASS  bench        15 of 15 items passed, 660 s
            note: tested through a level above, as fle_tb.dut.u_slice0, fle_tb.dut.u_slice1, fle_tb.dut.u_slice2, fle_tb.dut.u_slice3
    PASS  power        3 of 3 items passed, 694 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      5 of 5 items passed, 729 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 904 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M6; VSS over its 36 pin shapes on M6
    PASS  gatesim      24 of 24 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1140 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
            note: 59378 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 1179 s
    PASS  constrained  19 of 19 items passed, 1180 s
    PASS  clocks       10 of 10 items passed, 1180 s
    PASS  sdc          20 of 20 items passed, 1181 s
    PASS  mutants      2 of 2 items passed, 1225 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=9 bench_write_stall_excess=224 bench_insert_cycles=37 bench_lookup_rate_milli=7850 bench_busy_start_ns=3714 bench_busy_end_ns=6243 bench_idle_start_ns=6259 bench_idle_end_ns=6554 synth_cells=48699 die_area_um2=39414 core_area_um2=37717 cell_area_um2=9087.3 wire_length_um=8.8758e+05 power_mw=178.71 period_ns=0.7407 setup_slack_ns=0.009818 hold_slack_ns=0.010503 timed_endpoints=40775 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fle_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

fle_top, run top-40, at ``-j 10``. The bracketed pending texts are
shortened to ``[open: ...]``::

    signoff 1.6d: fle_top (block, asap7); logs in build/signoff/fle_top
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
            note: cells inside fle_slice are not counted
    PASS  structure    7 of 7 items passed, 65 s
            note: constant outputs that are listed: 8
    PASS  design       14 of 14 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 193 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  placement    4 of 4 items passed, 300 s
    PASS  crossings    7 of 7 items passed, 307 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 560 s
    PASS  gatesim      24 of 24 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1485 s
            note: control: set aside by rule, without proof, and redrawn: 98. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  rtl          7 of 7 items passed, 1557 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
            note: not a full proof: 642 of 54515 compare points rest on 20000 random cycles (u_engine.moved_q[1], u_engine.moved_q[2], u_engine.u_hash.part_q[0] and 639 more)
    PASS  macros       11 of 11 items passed, 1656 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  parasitics   3 of 3 items passed, 1789 s
    PASS  electrical   13 of 13 items passed, 1790 s
            note: neither Liberty nor the SDC limits fanout
    PASS  power        4 of 4 items passed, 1793 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: each fle_slice counts with the 178.7 mW of its own run
            note: the power of fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  slack        36 of 36 items passed, 1800 s
            note: paths that touch fakeram7_2048x39 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: fle_slice
    PASS  corners      11 of 11 items passed, 1807 s
            note: one set of RC rules serves the slow and the fast corner
    OPEN  ir           0 of 2 items passed, 3061 s
            fail drop/VDD: 3.1723 % (at most 1.4), 22.2 mV at u_slice0 (103.815, 103.515) [open: ...]
            fail drop/VSS: 4.7853 % (at most 1.4), 33.5 mV at u_slice3 (749.223, 105.831) [open: ...]
            note: static, with ideal supplies: VDD at the 1020 points of power.sources; VSS at the 1020 points of power.sources
    PASS  drc          3 of 3 items passed, 6532 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 960074 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 7000 s
    PASS  clocks       16 of 16 items passed, 7000 s
    PASS  constrained  19 of 19 items passed, 7001 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  sdc          23 of 23 items passed, 7004 s
    PASS  lvs          7 of 7 items passed, 7866 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: fle_slice
    PASS  routing      5 of 5 items passed, 9863 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_max_write_stall_excess: 2072 (at most 0) [open: ...]
            fail bench_max_insert_cycles: 133 (at most 64) [open: ...]
    PASS  faults       1 of 1 items passed, 238 s
            note: the project is over 3 GB, so its copies lack 45 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=9 bench_write_stall_excess=224 bench_insert_cycles=37 bench_lookup_rate_milli=7850 bench_busy_start_ns=3714 bench_busy_end_ns=6243 bench_idle_start_ns=6259 bench_idle_end_ns=6554 synth_cells=63245 die_area_um2=3.411e+05 core_area_um2=3.3571e+05 cell_area_um2=15101 wire_length_um=2.5332e+06 power_mw=791.81 period_ns=0.7407 setup_slack_ns=0.010542 hold_slack_ns=0.005315 timed_endpoints=76930 exceptions=12 excepted_endpoints=1808 max_delays_ns=2.7407 sustained_lookup_rate=7.85
    SIGNOFF OPEN fle_top (not signed off): 28 passed; open: ir, goals; not applicable: lock, frozen, antenna, record
