top-30: slew repair on the global route's wires (stopped)
=========================================================

Run top-29 left 211 pins over the slew limit at SS in the sign-off, with
the worst on the scan enable's ``SE`` pins of the locator gates and the rest
on the cells that the routed repair had put on the engine's buses. Both
kinds were last repaired for slew at placement: the clock tree and the
global route hold ``scan_en`` by case analysis, and neither stage ran a
design repair after its hold buffers went in. This run, from both levels'
synthesis with ``make flow TOOL_THREADS=8``, repairs slew and load to 80% of
their limits in two more places, with the held test ports freed:

* on the built clock tree, before setup repair (``cts(design_margin)``);
* on the global route's wires, after the hold repair of both modes
  (``route(design_margin)``).

The routed repair also buffers the nets of ports under case analysis, and
takes small gains at the end of a narrow miss.

Result
------

The clock tree stage repaired 26 slew and 1 load violation with 37 buffers,
and ended with 4 pins over the limit and +6.9 ps setup. The repair on the
global route found 426 slew and 4 load violations, and added 1,711 buffers
and resized 1,292 cells, most of them in the engine and in the channel
under the locators. The incremental route then left twice the overflow:

::

    [INFO GRT-9010] 3413 gcell edges exceed the adjusted capacity by 4041 tracks; all have free tracks.
    ...
    [INFO RSZ-0038] Inserted 1711 buffers in 1676 nets.
    [INFO GRT-9010] 6396 gcell edges exceed the adjusted capacity by 8380 tracks; all have free tracks.

and the detailed route did not close:

::

    [WARNING DRT-9910] 1255 violations are left after 10 rounds; this call does not close the route.
      31 at ( 312.40 212.02 ) - ( 313.70 213.04 ): more nets than tracks
      29 at ( 324.14 209.04 ) - ( 325.45 210.08 ): more nets than tracks

The violations lie in the channel under the locators at the engine's west
edge, where the engine's buses to the slices already use the most tracks.
The run was stopped in its final stage.

.. list-table::
   :header-rows: 1

   * - figure
     - top-29
     - top-30
   * - setup after the clock tree (flow)
     - +1.5 ps
     - +6.9 ps
   * - global route overflow, first and incremental (GRT-9010)
     - 4,009 tracks, not recorded
     - 4,041, 8,380 tracks
   * - setup at the end of the global route (flow)
     - -301.9 ps
     - -491.1 ps
   * - router violations
     - 0 at the final stage
     - 1,255 after the detailed route
   * - setup and hold after the detailed route (flow)
     - not recorded
     - -296.0 ps, -2.2 ps

The design repair on the global route is therefore left out. The repair on
the clock tree stays, since it costs 37 buffers, and the routed repair
mends the rest on the routed wires (run top-31). Not run on this layout:
the final stage, the sign-off and every own check.
