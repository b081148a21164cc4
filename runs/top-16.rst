top-16: pair regions, net weights, and the engine split by two locators
=======================================================================

top-16 took the fixes listed in top-15 and tried two ways of keeping the
locators' read capture registers beside their macros.

.. list-table::
   :header-rows: 1

   * - run
     - capture registers
     - placed
     - clock tree
     - global route
   * - a
     - a region between each pair's macros, 167 registers each
     - +33.6 ps
     - +2.7 ps
     - failed (GRT-0116), 48,185 tracks over, 154% near (438.9, 236.0) um
   * - b
     - left free
     - +23.7 ps
     - -96.8 ps
     - failed (GRT-0116), 30,410 tracks over
   * - c
     - weight 8 on the nets out of the locators
     - +45.2 ps
     - -3.1 ps
     - fitted at 25,287 tracks over; -54.8 ps after setup repair

Run c's first route fitted, but hold repair then found 389 ends short and
inserted 4,496 hold buffers on top of 768 from the setup repair's rounds.
The incremental route left 54,672 tracks over, routed every net anew and
stopped at 26,983 (GRT-0232)::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 145% near (457.1, 283.9) um.

The hot spot lay beside the engine. A map of the engine's cells after the
clock tree (one column per 9.9 um) showed its logic from x = 257 to 515 um,
in three pieces split by the columns of locators 3 and 4 at 335 and 441 um::

                            ooo.o  oO###OOo.
                          ooOoOoO. o#######Oo O#Oo
                          OOOOOO#O oOO##OOOOo OO#OO.
                    .o..  OOoOOOOo ooOOOoOoo. oooOOo

The two middle locators stood at the quarter points of their slices, 90 um
apart, and the engine needs about 190 um. Each column blocks M1 to M4, so
the engine's own wires between its pieces crossed on M5 to M7.

Fixes for top-17: the locator pairs of slices 1 and 2 move 57.5 um outward
each, which leaves the engine 200.6 um between them, the net weights stay,
and hold is repaired to 5 ps at global route instead of 15, with the rest of
the margin left to the routed repair.
