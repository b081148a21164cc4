Layout runs
===========

``runs.csv`` has one row for each layout run that led to a decision. A run
whose cause and fix need a few words also has a note of the same name.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``stage``
     - the last stage that the run completed
   * - ``wns_ps``, ``tns_ps``
     - setup slack at the slow corner with 5% derates and the clock
       uncertainty, from the last stage's own report. Clocks are ideal up to
       placement and taken from the built tree after it, and routed stages
       use the router's extraction.
   * - ``hold_ps``
     - worst hold slack under the same conditions, at both corners once the
       tree is built
   * - ``overflow``
     - the final overflow of global placement (a share) up to placement.
       From global routing on, the tracks over the adjusted capacity that
       the global router reports (GRT-9010).
   * - ``drc``
     - router violations, empty until the layout is routed
   * - ``area_um2``
     - design area from ``report_design_area``, macros included
   * - ``hold_buffers``
     - hold buffers inserted by the clock tree, global route and routed
       repair stages together, from their logs. The column is empty for the
       runs before slice-13.
