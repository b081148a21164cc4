slice-03: port buffers and the root clock gate
==============================================

slice-03 adds ``buffer_ports`` after the scan stitch, so that every port that
switches has a buffer, and runs on the updated RTL (48,235 cells after
synthesis, 8,798 registers). It also adds a trace of every scan chain after
repair.

The setup slack fell from +29.3 ps to +20.6 ps, mostly on the hash paths from
``key_e0`` to ``part_q``, which now start behind the input buffers. Hold under
ideal clocks turned positive because the input buffers delay the key ports.

The repair log shows a miss that the timing report does not::

        final |    3322 |   33994 |     2758 |      0 |    15 |    -0.1% |  -14.898 |      -14.9 |      1 | u_root_gate.u_icg/ENA

The root clock gate's enable is an OR of ``test_mode``, the lanes' valid
bits, the agent's busy flag and the march state. Under ideal clocks the timer
shows 288 ps to spare there, but the router times clock-gate enables for the
tree to come and ended 14.9 ps short. slice-04 traced that miss to the 300 ps
input delay on ``test_mode`` and removed it.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-02
     - slice-03
   * - setup WNS, ideal clocks
     - +29.3 ps
     - +20.6 ps
   * - root gate enable, tree estimated
     - not recorded
     - -14.9 ps
   * - hold WNS, ideal clocks
     - -12.1 ps
     - +13.1 ps
   * - scan chains traced
     - not checked
     - 8 of 8, 8,798 flops

Not checked: timing after clock tree synthesis, hold with a real tree, and
routing.
