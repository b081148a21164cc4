top-17: room for the engine between the middle locators
=======================================================

top-17 moved the locator pairs of slices 1 and 2 57.5 um outward each, so
that the update engine has 200.6 um between the middle locators, and kept
the net weights of top-16c and the 5 ps hold margin at global route. At the
placement density of 0.60 the engine then packed itself against the channel
under the locators, and the first global route asked for up to 380% of the
tracks there (156,215 tracks over, GRT-0116). At a density of 0.50 (run b)
the engine spread between the middle locators and the route fitted easily.

.. list-table::
   :header-rows: 1

   * - stage
     - run a, density 0.60
     - run b, density 0.50
   * - placement, ideal clocks
     - +24.0 ps
     - +28.1 ps
   * - clock tree, after repair
     - -36.8 ps
     - -19.1 ps
   * - first global route
     - 156,215 tracks over, failed
     - 2,015 tracks over, 2,696,952 um of wire

Run b to the end:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - clock tree, after repair
     - -19.1 ps
     - +13.6 ps
   * - global route, after repair
     - -451.0 ps
     - +5.8 ps
   * - detailed route, extracted
     - -223.3 ps (TNS -4,502 ps)
     - +13.0 ps
   * - routed repair (final)
     - -223.3 ps (TNS -17,849 ps)
     - +13.0 ps

The detailed route left one violation, which the routed repair cleared; the
final layout has no router, antenna or wiring fault. Setup repair at global
route ended at -14.5 ps with three failing ends, but 7,341 hold buffers and
the full reroute that followed took it to -451.0 ps before the detailed
route won most of that back. The routed repair spent its 35 rounds on 926
pins at their slew or capacitance limits (14 left) and did not move the
worst path.

The 24 failing registers after the routed repair, worst first::

    register                  start                       slack  buffer  wire   skew  distance
    upd_rsp_ptr_q[0]          u_slice0/upd_rsp_ptr       -223.3   504.4  158.4  327.6  419 um
    u_engine.u_hash.part_q    u_engine.cmd_q             -158.7   248.8  114.0  -79.2   89 um
    u_locator.rdata_q         u_locator.pair_rdata_q[3]  -145.1   517.1  156.2   -1.1  470 um
    u_engine.cmd_q            u_engine.state_q           -141.1   341.6  195.8  -16.7   98 um
    u_slice3/seed_value       u_engine.seed_out_q[3]     -102.1   290.7  157.0 -473.1  374 um
    u_rsp_fifo.mem[1]         u_engine.in_use_q           -89.9   439.3  128.4  -40.3  153 um
    u_slice3/upd_valid        upd_valid_q                 -47.1   245.6  129.5 -444.5  340 um

The locators' read capture registers now sit beside their macros, but the
registers at the slices' pins (the answer registers, the seed copies and the
request valid bits) lay up to 419 um from their slices, near the engine, so
the slice's 450 ps left the top too little for the wire. Fix for top-18:
every signal net of up to 16 pins on a slice's or a locator's pins gets the
weight of 8.

The design area was 199,519 um2 (62% of the core).
