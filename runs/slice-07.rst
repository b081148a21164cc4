slice-07: routed slice with the earlier result budget
=====================================================

slice-06 was the first slice through every stage: with the 9 um gap between
the pipeline halves the global route still exceeded the adjusted capacity by
6,486 tracks, but every edge had free tracks, and the router finished with no
violation. After routed repair it gave setup +5.9 ps and hold +10.6 ps.

slice-07 is the same layout flow with the result ports' budget raised from 380
to 450 ps (top-10 showed that the top needs about 120 ps to cross its north
strip). The slice meets it without cost, since its result registers lie in its
north strip next to the pins.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - clock tree, after hold repair at both corners
     - +5.4 ps
     - +0.2 ps
   * - global route, after repair
     - -60.0 ps
     - -13.6 ps
   * - detailed route, extracted
     - -9.4 ps
     - -7.1 ps
   * - routed repair, 7 rounds (final)
     - +6.0 ps
     - +10.0 ps

The global route's estimate is pessimistic by about 60 ps here, as the
router's extraction shows. Detailed routing left no violation; antennas
(none in this kit's rules) and the wiring check found nothing::

    router_violations 0
    antenna_violations 0
    wiring_faults 0

The clock tree has a latency of 314 to 364 ps with 50 ps of skew. Setup
margins are small: the worst paths run from the agent's and seeds' input
ports, whose 450 ps budget leaves 268.7 ps inside the slice.
