Layout runs
===========

``runs.csv`` has one row for each layout run that decided something, and a
note of the same name for each run whose cause and fix need a few words.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``stage``
     - the last stage that the run completed
   * - ``wns_ps``, ``tns_ps``
     - setup slack at the slow corner with ideal clocks, 5% derates and the
       clock uncertainty, from the stage's own report
   * - ``hold_ps``
     - worst hold slack under the same conditions
   * - ``overflow``
     - final overflow of global placement
   * - ``drc``
     - router violations, empty until the layout is routed
   * - ``area_um2``
     - design area from ``report_design_area``, macros included
