slice-10: slice with its scan pins on the south edge
====================================================

The slice's 16 scan pins moved from the west and east edges to the south edge
beside the clock pin, since the top's router reached no side pin of the routed
slice's abstract (runs/top-12.rst). The grid is slice-07's, with M5 straps at
5.4 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - clock tree, after hold repair at both corners
     - +17.8 ps
     - +0.7 ps
   * - global route, after repair
     - -664.8 ps
     - -19.5 ps
   * - detailed route, extracted
     - -58.3 ps
     - -5.3 ps
   * - routed repair (final)
     - +6.2 ps
     - +2.2 ps

The global route's figure came from a few of the agent's write-data nets to
the east half's south banks, routed round the congestion at the estimate
(an AO21x1 at 884 ps behind an 86 fF wire). After detailed routing, the worst
paths were the key-to-hash XOR trees of both lanes, and three rounds of routed
repair closed them. The router left no violation, and the hold margin of the
routed repair (10 ps) was not reached at every end.
