Sign-off report excerpts
========================

Short excerpts of the sign-off command's output on the placed layouts of
runs slice-04 and top-09, and of its function checks on the RTL. Each block
is copied from the command's printed result, with the per-cell tap notes
left out.

Early sign-off of fle_slice on the placed slice::

    signoff 1.6d: fle_slice (block, asap7); logs in /var/cache/fle-build/signoff/early_slice
    note: an early run on build/fle_slice/5_placed.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 17 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  sdc          20 of 20 items passed, 235 s
    figures: timed_endpoints=40731 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL fle_slice (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Early sign-off of fle_top on the placed top::

    signoff 1.6d: fle_top (block, asap7); logs in /var/cache/fle-build/signoff/early_top
    note: an early run on build/fle_top/5_placed.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 38 s
    PASS  exceptions   3 of 3 items passed, 528 s
    PASS  constrained  19 of 19 items passed, 529 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  sdc          23 of 23 items passed, 535 s
    figures: timed_endpoints=67410 exceptions=12 excepted_endpoints=1808 max_delays_ns=2.7407
    SIGNOFF PARTIAL fle_top (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Function checks of fle_top on the RTL::

    signoff 1.6d: fle_top (block, asap7); logs in /var/cache/fle-build/signoff/top_bench
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 85 s
    figures: bench_latency_cycles=8 bench_write_stall_excess=224 bench_insert_cycles=32 bench_lookup_rate_milli=7823 bench_busy_start_ns=3428 bench_busy_end_ns=5579 bench_idle_start_ns=5596 bench_idle_end_ns=5891
    SIGNOFF PARTIAL fle_top (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Mutant check of fle_top on the RTL with the planted-fault BIST run and the
directed checks for the earlier survivors. Both bars passed; the one failed
item is the pending row for the earlier miss, which nothing failed under any
more and which was then removed. The survivors' lines are left out here; the
README names them::

    signoff 1.6d: fle_top (block, asap7); logs in build/signoff/mut
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 98 s
    FAIL  mutants      2 of 3 items passed, 1042 s
            fail pending/all: nothing fails under the pending row fle_top:mutants:all: remove the row
    figures: bench_latency_cycles=8 bench_write_stall_excess=224 bench_insert_cycles=32 bench_lookup_rate_milli=7823 bench_busy_start_ns=3428 bench_busy_end_ns=5579 bench_idle_start_ns=5596 bench_idle_end_ns=5891
    SIGNOFF FAIL fle_top (not signed off): 2 passed; failed: mutants; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
