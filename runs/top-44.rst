top-44: the top's IR items again, on a rebuilt release layout
=============================================================

The project moved to a replaced machine with the same tool versions. The
release layout was rebuilt there from a clean build folder with ``make flow
TOOL_THREADS=8`` at commit 3f2c067, whose flow scripts are those of release
1.0. The build took 70 min. The top's ``final.def`` has the SHA-256
``41ef5ba4...`` of top-38 (run top-39), so the layout is the release's byte
for byte, and the flow gate read the release figures:

::

    flow gate: fle_slice 9_final: setup_slack_ps 6.5, hold_slack_ps 10.5, ... router_violations 0, antenna_violations 0, wiring_faults 0
    flow gate: fle_top 9_eco: setup_slack_ps -0.1, hold_slack_ps 11.9, ... router_violations 0, antenna_violations 0, wiring_faults 0, cells_added 188

The IR items of the top's sign-off carry a reason starting 'tool:', so they
were run again. The top's run needs the slice's report, so the slice's whole
sign-off ran first (``signoff run signoff/fle_slice.toml -j 12``, no
``--record``, 19 min, SIGNOFF PASS with 29 checks passed). The top's items
then ran alone (``signoff run signoff/fle_top.toml --only ir --out
build/signoff-ir-retry -j 8``, signoff 1.6d, 31 min):

::

    fail drop/VDD: 3.1723 % (at most 1.4), 22.2 mV at u_slice0 (103.815, 103.515) [open: tool: ...]
    fail drop/VSS: 4.7853 % (at most 1.4), 33.5 mV at u_slice3 (749.223, 105.831) [open: tool: ...]
    SIGNOFF PARTIAL fle_top (not signed off): 0 passed; open: ir; ...

The command still draws each slice at one node. ``ir/VDD.voltage.csv`` has
one row for each slice instance (``u_slice0,VDD,M1,103.8150,103.5150``) and
``ir/VSS.voltage.csv`` likewise (``u_slice3,VSS,M1,749.2230,105.8310`` at
33.5 mV). Both figures equal those of runs top-39 and top-40, and the two
rows stay pending with their 'tool:' reasons. The project's own check
(``make ir-top``) was not run again, because its inputs did not change.

.. list-table::
   :header-rows: 1

   * - item
     - top-40
     - top-44
   * - ``drop/VDD``
     - 3.172% at u_slice0's node
     - 3.172% at the same node
   * - ``drop/VSS``
     - 4.785% at u_slice3's node
     - 4.785% at the same node
