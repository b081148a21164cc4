top-20: later slice clocks, scan input buffers and shift-mode hold repair
========================================================================

top-20 is top-18 with four changes, each from a cause found in top-19:

* Each slice's clock pin is driven through two ``BUFx2`` cells, placed in
  the south strip under the slice, about 45 ps at SS in the final timing.
  This clocks the slices later than the tree builder placed them, which moves
  slack from the slices' outputs to their inputs.
* Each locator hangs on a clock buffer of its own, fed like the leaf buffer
  of its nearest register, instead of on that leaf net itself.
* The inputs of the top's own chains (32 to 35) get a buffer at the stitch.
* Hold is repaired in shift mode as well, after the functional repair, at
  the clock tree (15 ps margin) and at the global route (5 ps margin). The
  scan enable and test mode are set to 1 for that repair, and the scan
  inputs are freed. Hold does not depend on the period, so the functional
  clocks stand.

.. list-table::
   :header-rows: 1

   * - stage
     - top-18 setup
     - top-18 hold
     - top-20 setup
     - top-20 hold
   * - placement, ideal clocks
     - +25.4 ps
     - +27.5 ps
     - +41.8 ps
     - +26.8 ps
   * - clock tree, after repair
     - -8.0 ps
     - +15.0 ps
     - +1.5 ps
     - +15.0 ps
   * - global route, after repair
     - -209.8 ps
     - +5.6 ps
     - -165.6 ps
     - +13.2 ps
   * - detailed route, extracted
     - -37.9 ps
     - +10.0 ps
     - -28.2 ps
     - +12.5 ps
   * - routed repair (final)
     - -22.2 ps (TNS -83.8 ps)
     - +10.2 ps
     - -11.2 ps (TNS -28.4 ps)
     - +12.5 ps

The shift-mode repair inserted 53 buffers at the clock tree and 871 at the
global route, where a single end missed (``upd_rsp_ptr_q[0][101]/SI``, by
1.0 ps) and the rest were within the 5 ps margin. The functional hold repair
at the global route inserted 16,599 buffers for 1,799 ends (top-18: 14,208
for 1,513).

Only the four ``key_ready`` outputs miss at the end::

    u_slice0 -> key_ready[0]   -11.2 ps
    u_slice1 -> key_ready[2]    -9.0 ps
    u_slice3 -> key_ready[6]    -4.8 ps
    u_slice2 -> key_ready[4]    -3.4 ps

As top-19 showed, the two handshake ports share about 9 ps of margin in the
flow, so no clock shift at the top meets both. The slice launches
``key_ready`` late in its cycle and captures ``key_valid`` early, and only a
change inside the slice gives the handshake room. That change was not made.

A first try (run a) also ran ``repair_design`` on the global route's wires
against the slew misses. It inserted 13,096 buffers in 12,330 nets, the
global route ended at -376.0 ps (TNS -40,095.7 ps), and the incremental
route after the repairs started from an overflow of 87,161 tracks. The run
was stopped in detailed routing.

The design area is 200,601 um2 (62% of the core). The layout has no router,
antenna or wiring fault.
