top-03 to top-06: placed top and the test port budgets
======================================================

These runs take ``fle_top`` through synthesis, the floorplan with upright
locators, the power grid, global placement with the scan stitch, timing repair
and detailed placement, with the slice read from its abstract and timing
views. top-03 and top-04 used the first slice abstract (182.088 x 216.27 um)
and a netlist of 13,434 registers. top-05 and top-06 used the abstract of
182.088 x 216.54 um and the netlist of 58,534 cells and 13,659 registers.
The derived die grew from 768.312 x 402.570 um to 768.312 x 402.840 um.

The shared scan check after detailed placement walks chains 0 to 7 and does
not know the top's chain numbers, so the repair and detailed placement stage
was run from a copy without that check. ``scripts/check_floorplan.tcl`` traced
all 36 chains on the top-05 layout instead (179 items passed, none failed):
chains 0 to 31 pass straight to the slices, chains 32 to 34 hold 4,036, 4,036
and 4,037 ``core_clk`` flops, and chain 35 holds 1,550 ``cfg_clk`` flops.

Cause
-----

With the constraints as committed, the worst paths all start or end at a test
port. ``scan_en`` runs to every scan flop and to the four slices, and the
slice pins of chains 24 to 31 lie up to 766 um from the scan ports on the west
edge. The stage report of top-05 reads::

    worst slack max -529.5
    tns max -156894.2
    worst slack min 28.7

.. list-table::
   :header-rows: 1

   * - slack
     - path
     - delay
   * - -529.5 ps
     - ``scan_en`` to ``u_slice0/scan_en``
     - 464 ps of buffers, 171 ps of wire, 589 ps setup at the slice pin
   * - -487.8 ps
     - ``scan_in[31]`` to ``u_slice3/scan_in[7]``
     - 565 ps of buffers and 303 ps of wire over 766 um
   * - -369.0 ps
     - ``u_slice3`` to ``scan_out[30]``
     - 399 ps of buffers and 218 ps of wire over 766 um

Because these misses are far beyond reach, the repair stops early and also
leaves seven functional paths short. Of 181 failing groups, 174 have a test
port at one end.

Fix tried
---------

top-04 and top-06 repeat top-03 and top-05 with two exceptions added after the
functional constraints, in a copy under ``build/``, which take the test ports
out of functional timing::

    set_false_path -from [get_ports {scan_en test_mode scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]

The repair then closes every functional path. The worst one runs from
``u_engine.hash_seed_q[129]`` through two full adders and ten more cells to
``u_engine.u_hash.fp[2]`` (+26.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-03
     - top-04
     - top-05
     - top-06
   * - test ports timed in func
     - yes (300 ps)
     - no
     - yes (200 ps)
     - no
   * - setup WNS, ideal clocks
     - -645.4 ps
     - +35.6 ps
     - -529.5 ps
     - +26.5 ps
   * - setup TNS
     - -3,325,630 ps
     - 0
     - -156,894 ps
     - 0
   * - worst functional path
     - -88.0 ps
     - +35.6 ps
     - -140.0 ps
     - +26.5 ps
   * - hold WNS, ideal clocks
     - +14.8 ps
     - +24.7 ps
     - +28.7 ps
     - +24.7 ps
   * - design area
     - 196,803 um2
     - 196,885 um2
     - 197,295 um2
     - 196,997 um2

Functional paths left in top-05
-------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - path
     - cause
   * - -140.0 ps
     - ``u_engine.u_hash.part_q[233]`` to ``u_engine.u_hash.idx[14]``
     - logic, 455 ps in 9 gates
   * - -94.6 ps
     - locator ``g_pair[0].g_half[1]`` read to ``u_locator.rdata_q[67]``
     - wire, 435 ps of buffers over 184 um from the macro to the shared register
   * - -68.1 ps
     - ``u_engine.u_hash.part_q[522]`` to ``u_engine.u_hash.fp[2]``
     - logic, 489 ps in 13 gates
   * - -49.4 ps
     - ``u_engine.cmd_q[75]`` to ``u_engine.u_hash.part_q[0]``
     - logic, 408 ps in 7 gates
   * - -45.7 ps
     - ``u_engine.write_sel_q[1][18]`` to ``upd_wdata_q[0][187]``
     - wire, 310 um from the engine to the slice 0 register
   * - -43.5 ps
     - ``u_engine.mover_q[7]`` to ``u_engine.moved_q[3]``
     - logic, 393 ps in 12 gates
   * - -36.2 ps
     - ``u_engine.loc_written_q[8]`` to ``u_locator.wdata_q[0][4]``
     - logic and wire, 221 um

All of them close in top-06. The hash and mover paths have the least margin
there, and the locator read path is the one that the floorplan cannot shorten,
since one ``rdata_q`` register serves all four locator pairs across 600 um.

At hand-over
------------

top-08 is the last run of the committed scripts, with the M8 straps at
6.25 um (``runs/top-07.rst``) and the shared stage scripts as they stood. It
ends at WNS -453.6 ps (``u_slice3`` to ``scan_out[31]``), TNS -156,063.5 ps and
hold +26.2 ps. Of 126 failing groups, six are functional, led by
``u_engine.hash_seed_q[78]`` to ``u_engine.u_hash.idx[33]`` (-184.5 ps, 443 ps
of logic in 11 gates and 225 ps of wire over 112 um). The floorplan check
passes on it (179 items).

Not checked
-----------

Clock tree, hold with a real tree, routing, the fast corner and the shift
mode. The exceptions of top-04 and top-06 stay outside the committed
constraints.
