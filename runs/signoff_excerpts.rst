Sign-off report excerpts
========================

Short excerpts of the sign-off command's printed result for the runs
of both levels. Each block is copied from the command's output, with the
lines for the mutant survivors left out (the README names them).

fle_slice, whole run with ``--record`` on the layout of run slice-10
(run slice-12, 20 minutes at ``-j 6``). The slice rebuilt from the scripts
of this commit gives the same final DEF, byte for byte, as slice-10. The
pending list names both IR items, so the verdict is OPEN::

    signoff 1.6d: fle_slice (block, asap7); logs in /var/cache/fle-build/signoff/fle_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  size         2 of 2 items passed, 34 s
            note: the design has 48441 of the 120000 cells planned
    PASS  macros       7 of 7 items passed, 38 s
            note: fakeram7_2048x39 is not placed at this level, so its views were not compared
    PASS  structure    6 of 6 items passed, 40 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  crossings    2 of 2 items passed, 87 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 207 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 223 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 407 s
    PASS  bench        15 of 15 items passed, 417 s
            note: tested through a level above, as fle_tb.dut.u_slice0, fle_tb.dut.u_slice1, fle_tb.dut.u_slice2, fle_tb.dut.u_slice3
    PASS  electrical   13 of 13 items passed, 525 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 526 s
    PASS  slack        36 of 36 items passed, 527 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 527 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  routing      5 of 5 items passed, 648 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 876 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1280 of 29180 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_hash.part_q[0], g_lane[0].u_lane.u_hash.part_q[100], g_lane[0].u_lane.u_hash.part_q[101] and 1277 more)
    PASS  power        3 of 3 items passed, 937 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 1055 s
    OPEN  ir           0 of 2 items passed, 1077 s
            fail drop/VDD: 1.2299 % (at most 0.3), 8.61 mV at clkbuf_1_0__f_core_clk (117.18, 87.75) [open: 1.230% of VDD at clkbuf_1_0__f_core_clk (117.18, 87.75) against the slice's 0.3% share, static, at the workload's peak power with 4 mW per SRAM (run slice-11); the drop lies in the M1 and M2 rails and their single via stacks between the 5.4 um M5 straps, and straps at 2.7 um did not route (run slice-09)]
            fail drop/VSS: 1.5167 % (at most 0.3), 10.6 mV at clkbuf_2_3__f__005154_ (70.794, 103.14) [open: 1.516% of VSS at clkbuf_2_3__f__005154_ (70.79, 103.14) against 0.3% (run slice-11), same cause as drop/VDD]
            note: static, with ideal supplies: VDD over its 38 pin shapes on M6; VSS over its 38 pin shapes on M6
    PASS  drc          3 of 3 items passed, 1150 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 80 of the die's 399 windows; --seed draws others
            note: 55399 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 1182 s
    PASS  clocks       10 of 10 items passed, 1182 s
    PASS  constrained  19 of 19 items passed, 1182 s
    PASS  sdc          20 of 20 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1222 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=9 bench_write_stall_excess=224 bench_insert_cycles=37 bench_lookup_rate_milli=7850 bench_busy_start_ns=3714 bench_busy_end_ns=6243 bench_idle_start_ns=6259 bench_idle_end_ns=6554 synth_cells=48525 die_area_um2=39407 core_area_um2=37708 cell_area_um2=9184.7 wire_length_um=1.0132e+06 power_mw=181.14 period_ns=0.7407 setup_slack_ns=0.005659 hold_slack_ns=0.000978 timed_endpoints=40735 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN fle_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

fle_top, whole run with ``--record`` on the layout of run top-18 (run top-19,
``-j 6``), started at 09:01. The checks below had reported by 10:21, when
these lines were copied and the work was handed in; the DRC, LVS, routing,
levels, goals, fault and record checks were still running, so their results
and the top's row in ``runs/signoff.csv`` are not here::

    signoff 1.6d: fle_top (block, asap7); logs in /var/cache/fle-build/signoff/fle_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
            note: cells inside fle_slice are not counted
    PASS  design       14 of 14 items passed, 40 s
    PASS  structure    7 of 7 items passed, 49 s
            note: constant outputs that are listed: 8
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 178 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 190 s
    PASS  bench        16 of 16 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 209 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 853 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
            note: not a full proof: 641 of 54491 compare points rest on 20000 random cycles (u_engine.moved_q[1], u_engine.u_hash.part_q[0], u_engine.u_hash.part_q[100] and 638 more)
    PASS  grid         7 of 7 items passed, 908 s
    PASS  power        4 of 4 items passed, 949 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3714 to 6243 ns of the run's 6554.92
            note: each fle_slice counts with the 181.1 mW of its own run
            note: the power of fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    FAIL  electrical   6 of 13 items passed, 1170 s
            fail slew/func/SS: 151 pins over; worst max_length25820/A 0.5483 ns (at most 0.32), _071085_/A 0.5387 ns (at most 0.32)
            fail slew/func/TT: 80 pins over; worst u_engine.seed_out_q[1][3]$_DFF_P_/D 0.4937 ns (at most 0.32), _071085_/A 0.4846 ns (at most 0.32)
            fail slew/func/FF: 52 pins over; worst u_engine.seed_out_q[1][3]$_DFF_P_/D 0.4855 ns (at most 0.32), _071085_/A 0.4597 ns (at most 0.32)
            fail slew/shift/SS: 151 pins over; worst max_length25820/A 0.5483 ns (at most 0.32), _071085_/A 0.5387 ns (at most 0.32)
            fail slew/shift/TT: 80 pins over; worst u_engine.seed_out_q[1][3]$_DFF_P_/D 0.4937 ns (at most 0.32), _071085_/A 0.4846 ns (at most 0.32)
            fail slew/shift/FF: 52 pins over; worst u_engine.seed_out_q[1][3]$_DFF_P_/D 0.4855 ns (at most 0.32), _071085_/A 0.4597 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[32]
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1172 s
    FAIL  slack        32 of 36 items passed, 1174 s
            fail setup/func/SS: -0.033969 ns (at least 0), key_valid[3] to u_slice1/key_valid[1]; 8 of 38077 endpoints miss, by 0.145 ns in all
            fail hold/shift/SS: -0.070251 ns (at least 0), scan_in[32] to upd_rsp_ptr_q[0][101]$_DFF_P_/SI; 1 of 38087 endpoints miss, by 0.07025 ns in all
            fail hold/shift/TT: -0.052568 ns (at least 0), scan_in[32] to upd_rsp_ptr_q[0][101]$_DFF_P_/SI; 1 of 38087 endpoints miss, by 0.05257 ns in all
            fail hold/shift/FF: -0.043813 ns (at least 0), scan_in[32] to upd_rsp_ptr_q[0][101]$_DFF_P_/SI; 1 of 38087 endpoints miss, by 0.04381 ns in all
            note: paths that touch fakeram7_2048x39 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: fle_slice
            note: the worst paths are in /var/cache/fle-build/signoff/fle_top/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 1174 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 1800 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    FAIL  ir           0 of 2 items passed, 2084 s
            fail drop/VDD: 6.7107 % (at most 2.1), 47 mV at u_slice0 (96.201, 111.603)
            fail drop/VSS: 6.8261 % (at most 2.1), 47.8 mV at u_slice1 (296.217, 111.219)
            note: static, with ideal supplies: VDD at the 320 points of power.sources; VSS at the 320 points of power.sources
    PASS  mutants      2 of 2 items passed, 3529 s
    PASS  exceptions   3 of 3 items passed, 4643 s
    FAIL  clocks       14 of 16 items passed, 4643 s
            fail slew/func/TT: 64.728 ps (at most 60), u_locator.wdata_q[3][76]$_DFFE_PP_/CLK; 24 of 16024 pins over
            fail slew/shift/TT: 64.728 ps (at most 60), u_locator.wdata_q[3][76]$_DFFE_PP_/CLK; 24 of 16024 pins over
    PASS  constrained  19 of 19 items passed, 4643 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  sdc          23 of 23 items passed, 4645 s
