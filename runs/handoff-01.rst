handoff-01: the first hand-off views of both levels
===================================================

``make handoff HANDOFF_PREBUILT=1 TOOL_THREADS=4`` was run on copies of the
final files of a flow run of commit 6990962: ``9_final.odb``, ``final.def``,
``final.v``, ``final.spef`` and ``final.gds`` of both levels and the slice's
``views/``. The slice's final stage reported +6.5 ps setup and +10.5 ps hold,
as slice-16 did. The top's final stage had not finished when the run was
made, so the top stood in with its routed database before the routed
repair (``8_route``, setup -92.4 ps and hold +10.8 ps in its own report),
from which a DEF, a netlist and an extraction for timing were written by
hand, and a GDS by ``flow/gds_merge.py``. The stage databases were not
copied, which is why the hand-off was told to take the final files as they
stand.

Every check passed on both levels. The abstract check compared 2,055 pin
shapes of the slice (1,984 ports, with its M6 supply straps) and 3,164 of
the top, whose supply pins stand in the LEF only, since its grid is fed at
bumps. Both GDS files have their level as the only top cell, inside the
die, and no empty cell but the SRAM macros. The budget check read 3,962
figures of 1,981 slice pins and 6,156 figures of 3,078 top pins at SS, and
the hold of the same pins at FF. The read-back linked 62,842 instances of
the slice and 103,689 of the top (the slices as their views), found
parasitics on every driver that has a load, and read every SDC without a
message. The figures are in ``doc/integration.rst`` (Hand-off views).

Two things in the views needed the checks to learn more before they passed.
The slice's view gives ``scan_out[1]`` as the inverse of ``res_tag[9]``
(``same_signal``), and the top's view gives outputs without arcs as the
same signal as another, or as tied to 0.


Runtime
-------

All runs used 4 threads. Memory is the largest resident size of any step.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - memory
   * - ``make fle_slice-handoff`` from an empty ``build/handoff/fle_slice``
     - 161 s, of which the two read-backs took about 75 s each
     - 1.05 GB
   * - top's views (three sessions) and constraints (two sessions)
     - 85 s, ``write_timing_model`` 12 to 13 s a corner
     - 1.52 GB
   * - the rest of ``make fle_top-handoff``: copies, abstract and budget
       checks, two read-backs
     - 228 s, the read-backs about 2 min each
     - 1.53 GB

The top's GDS merge, which belongs to the flow, took 477 s for the
stand-in.

Cross-check of the slice's view
-------------------------------

The slice's SS view was read once more in OpenSTA through a wrapper netlist
that holds only the block, with the clock and the ports driven by
``BUFx2_ASAP7_75t_L``, 4 fF on the outputs and the budgets counted from the
mean of 322.1 ps. The timer's slacks were within 1.4 ps of the budget
check's:

.. list-table::
   :header-rows: 1

   * - pin
     - figure
     - budget check (ps)
     - timer on the view (ps)
   * - ``key_flow[0]``
     - setup
     - 211.6
     - 210.3
   * - ``key_flow[0]``
     - hold
     - 78.9
     - 78.2
   * - ``key_ready[1]``
     - late clock-to-output
     - 70.4
     - 70.4
   * - ``key_ready[1]``
     - early clock-to-output
     - 288.6
     - 287.3

The slice's netlist, SPEF and functional SDC were then timed in OpenSTA at
SS for a few pins of each interface. The comparison is given in
``doc/integration.rst`` (Views against the netlist). The view's setup arcs
carry the 5% derates and its clock-to-output arcs do not, and the netlist
counts each budget from the reference register's own early or late arrival.
Both wrapper and netlist sessions were run by hand and are not part of
``make handoff``.

Not checked
-----------

- The TT views are written but not held against a budget.
- The top's views were not cross-checked against its netlist.
- Shift mode has no timing view. Its SDC is only read back, and there the
  timer's ``check_setup`` counts 18,458 unconstrained endpoints in the slice
  and 23,019 at the top, which the read-back reports without failing.
- The top's figures are those of the stand-in. ``make handoff`` has to run
  again on the top's final files, and its figures replace these.
