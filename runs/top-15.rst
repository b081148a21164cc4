top-15: the engine's buses in two cycles, routed to the end
===========================================================

top-15 ran the RTL that registers the engine's request, answer, seed and
locator buses beside the engine and again beside each slice or locator pair,
with 0.15 of each layer kept free and no interface regions. The top
synthesized to 65,201 cells. It routed with no violation and went through the
routed repair.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement, ideal clocks
     - +21.6 ps
     - +26.6 ps
   * - clock tree, after repair
     - +2.7 ps
     - +15.0 ps
   * - global route, after repair
     - -420.0 ps (TNS -258,003 ps)
     - +14.7 ps
   * - detailed route, extracted
     - -240.6 ps (TNS -81,327 ps)
     - +12.9 ps
   * - routed repair (final)
     - -240.5 ps (TNS -78,521 ps)
     - +12.9 ps

The global route fitted at 11,101 tracks over the adjusted capacity. Setup
repair there ended at -91.7 ps, but hold repair then inserted 5,998 buffers,
and after the incremental route the stage reported -420.0 ps. Routing and
extraction brought it back to -240.6 ps, and the routed repair undid four of
its seven rounds, which each brought new violations.

The worst registers on the extracted wires, from the router's path summary::

    register                   start                          slack  logic  buffer  wire   skew  distance
    u_locator.pair_rdata_q[1]  locator pair 1, half 1         -240.5   43.0  200.5  366.0  -89.8  137 um
    req_addr_q                 agent_ready_q                  -230.9  243.9  206.7  309.1 -114.6  155 um
    u_locator.fail_q           agent_ready_q                  -204.0  278.6  128.0  334.5 -116.4  140 um
    u_engine.cmd_q             u_engine.state_q               -196.1  239.5  171.3  399.8  -13.6   53 um
    req_wdata_q                agent_ready_q                  -196.0  198.3  207.6  306.1 -113.8  119 um
    u_slice3/seed_value        u_engine.seed_out_q[3]         -161.3   13.2  205.2  295.7 -485.4  474 um
    u_engine.res_target_q[*]   u_engine.u_hash.idx            -138.0  170.8  167.7  399.7  -31.4  179 um
    u_locator.pair_rdata_q[0]  locator pair 0, half 0         -145.0   58.1  323.5  181.2  -40.5  408 um

The tree builder clocked the locators 113 ps after the registers that capture
their read data (660.9 against 547.3 ps), and the capture registers lay 137
to 408 um from their macros. The request stage's enable, the command
register's enable and the locator sequencer's start fanned the engine's
ready and state logic out over hundreds of registers, and inside the engine
the tree's skew took 90 to 118 ps off those paths. The seed copies had an
enable and a reset from the engine, and lay beside it instead of beside the
slices. The result registers took their reset from the top's own copy, which
lies beside the engine (-71.2 ps).

Fixes for top-16: the request and locator access data, the seed copies and
the command register lose their wide enables, the locator sequencer's start
is registered, the result registers take their slice's reset copy, the
locators hang on the registers' leaf nets after the tree is built, and the
top bounds the tree's skew at 30 ps.
