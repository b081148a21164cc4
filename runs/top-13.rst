top-13: routed top, long engine wires left unbuffered
=====================================================

top-13 was the first top routed end to end, on the views of slice-10, with
the results registered above each slice and a 24 um channel under the
locators (the fixes of top-11).

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement, ideal clocks
     - +8.9 ps
     -
   * - clock tree, after repair
     - -3.2 ps
     - +15.0 ps
   * - global route, after repair
     - -526.5 ps
     - -45.6 ps
   * - detailed route, extracted
     - -416.0 ps (TNS -117,000 ps)
     - -21.0 ps

The global route fitted (36,911 tracks over the adjusted capacity, all of
them within the free share, and 2.7% of the die above 100%), and the detailed
router left no violation. After extraction 3,377 pins were at their slew or
capacitance limits. The worst paths ran from the engine's slot registers
(``u_engine.entry_q``) to the request registers of slices 0 and 1
(``upd_wdata_q[0]``, ``upd_wdata_q[1]``), across about 400 um of the north
strip with slews of 300 to 600 ps on unbuffered wires, and from the locator's
read register (``u_locator.rdata_q[52]``) to the engine's resident compare
(``u_engine.res_same_q``) at -240 to -324 ps.

The placement estimate had seen these nets as met, so timing repair never
buffered them, and the flow repaired only timing, not slew and capacitance,
once the wires were routed. The routed repair stage had not finished when the
machine that ran it was shut down, so its figures are missing.

Fixes for top-14: wires longer than 120 um are buffered at placement, and the
top repairs slew and capacitance on the global route's wires, with 10% margin,
before it repairs timing.
