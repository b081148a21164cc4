handoff-02: the hand-off views on the final layouts of slice-16 and top-26
=========================================================================

``make handoff TOOL_THREADS=4`` was run in the build that runs slice-18 and
top-27 signed off, on the final files of slice-16 and top-26 themselves
(handoff-01 had the top's routed database before its routed repair). No
stage of the flow ran again. Every check passed on both levels.

The top's abstract holds 3,166 pins for its 3,164 ports and DEF pins (the
two more are the supply pins of the LEF), and its size equals the die,
853.038 x 399.870 um. The budget check read 3,078 top pins at SS and FF.
The tightest figure of each interface:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - view (ps)
     - budget (ps)
     - slack (ps)
   * - ``key_flow[891]``
     - setup at SS
     - -269.7
     - 300.0
     - 107.0
   * - ``key_valid[4]``
     - hold at FF
     - 311.6
     - 0.0
     - 29.5
   * - ``key_ready[7]``
     - clock to output, late, SS
     - 945.4
     - 300.0
     - 51.9
   * - ``res_flow_id[48]``
     - clock to output, late, SS
     - 906.1
     - 330.0
     - 61.1
   * - ``res_flow_id[95]``
     - clock to output, early, FF
     - 435.1
     - 0.0
     - 80.0
   * - ``cfg_in_tdata[54]``
     - setup at SS
     - 571.8
     - 800.0
     - 166.6

The slice's figures are those of handoff-01, whose slice inputs were the
same files. The views were not checked in a chip-level timer beside other
blocks.
