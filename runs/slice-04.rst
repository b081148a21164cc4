slice-04: no outside delay on scan enable and test mode
=======================================================

Layout leaves scan enable and test mode free, so that repair also fixes hold
on the shift paths. slice-03 gave both the 300 ps scan budget, counted from
the mean clock arrival. A trial clock tree on slice-03 showed what that costs
once the latency is real::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_root_gate.u_icg
     385.4  385.4   clock network delay (propagated)
     300.0  685.4 ^ input external delay
            -49.7   slack (VIOLATED)
    g_lane[1].u_lane.g_bank[3].u_counter_ram.u_macro/ce_in (fakeram_256x128)  915.3 1027.3 -112.0 (VIOLATED)

Neither path exists at sign-off, which holds both ports by case analysis in
func and in shift. Both signals change only between shift and capture, with
many cycles to spare, so slice-04 gives them an input delay of 0 and keeps 300
ps for ``scan_in`` and ``scan_out``. The same change went into the top's
constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-03
     - slice-04
   * - setup WNS, ideal clocks
     - +20.6 ps
     - +27.2 ps
   * - router's estimate with the tree to come
     - -14.9 ps (root gate, from ``test_mode``)
     - +15.4 ps
   * - trial tree, no repair: root gate enable
     - -49.7 ps (from ``test_mode``)
     - -27.7 ps (from ``valid_e4``)
   * - trial tree, no repair: worst setup
     - -112.0 ps
     - -27.7 ps

On slice-04 the trial tree still shows the root gate's own problem: its enable
comes from registers behind the gate, 5 cells deep, and loses about 290 ps of
latency. That is a matter for the RTL. The trial tree is no stage of the flow
and was not repaired, so its figures only show the direction.
