top-27: sign-off of top-26, and the own checks on the final layouts
===================================================================

Both levels were rebuilt with ``make flow TOOL_THREADS=8`` from an empty
``build/`` at commit 6990962. The rebuild repeated slice-16 and top-26
figure for figure (slice +6.5 ps setup and +10.5 ps hold, top -1.7 ps, TNS
-2.6 ps, +10.8 ps hold, global route overflow 4,304 tracks), and it took 12
minutes for the slice and 160 for the top, 80 of them in the routed repair,
while the slice's sign-off ran beside it. Run slice-18 is the slice's whole
sign-off on that build, and run top-27 the top's, both with ``--record``,
in the order that ``make signoff`` runs them.

The slice is SIGNOFF PASS (28 checks passed): setup +9.8 ps, hold +10.5 ps
at FF, port skew 23.9 ps against 37.0 ps, IR drop 0.512% (VDD) and 0.469%
(VSS) against its 1.0% share, mutants 28 of 30 and 17 of 20.

At the top, the slices' key inputs no longer fail. Run top-21 missed setup
by 35.0 ps on 82 of them. With the key registers on leaf gates and
``key_ready`` on the free clock (slice-16), and the slices' clock pins
aligned to the top's mean register arrival, every timing item passes:

::

    Startpoint: upd_rsp_ptr_q[115]$_DFF_P_
    Endpoint: agent_ptr_q[115]$_DFF_P_
                                            0.0099   slack (MET)

The flow's own extraction of the same layout ends at -1.7 ps, so the flow
gate keeps ``flow_fle_top_setup_slack`` listed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-21 (frozen outline)
     - top-27 (layout of top-26)
   * - setup at SS, sign-off
     - -35.0 ps, 82 endpoints
     - +9.9 ps
   * - hold, sign-off
     - +11.8 ps
     - +11.6 ps at FF
   * - slew over 0.32 ns at SS
     - 243 pins
     - 306 pins
   * - IR drop at the slices' single nodes (sign-off)
     - 6.718% (VDD), 6.833% (VSS)
     - 3.173% (VDD), 4.787% (VSS)
   * - IR drop, slices spread over their pins (``make ir-top``)
     - not run
     - 1.289% (VDD), 1.742% (VSS)
   * - flat timing, func SS setup and FF hold
     - -24.5 ps, -5.2 ps
     - +5.9 ps, +10.5 ps
   * - idle standard-cell power (``make power-ratio``)
     - 16.76%
     - 5.68%
   * - SLVT share (``make vt-share``)
     - 14.4%
     - 10.5%
   * - hold buffers (clock tree, global route, routed repair)
     - 3,154, 17,687, not counted
     - 4,056, 10,166, 0

The slew misses are new in kind. Of the 306 pins, 84 are ``SE`` pins of the
top's registers and of the clock gates added for idle power, all on
``scan_en``. The flow holds ``scan_en`` constant by case analysis in every
stage, so no repair buffers its net. Another 112 are the routed repair's own
``rebuffer``, ``remap`` and ``load_slew`` cells on the engine's wide buses.
The routed repair's log shows the trade that it made:

::

    [INFO RCX-0911] Round 3 kept: setup slack -1.557, total -2.323, hold slack 10.847, pins at or over limits 857.
    [INFO RCX-0912] Round 5 undone: ... setup slack -88.625, total -2361.179, hold slack 10.847, pins at or over limits 32; ...

The sign-off's IR check still draws each slice's 0.1787 W at one node, as
its ``ir/VDD.tcl`` (``psm::set_inst_power`` for ``u_slice0`` to
``u_slice3``) and ``ir/VDD.voltage.csv`` show:

::

    u_slice0,VDD,M1,103.8150,103.5150,0.677789
    u_slice3,VSS,M1,749.2230,105.8310,0.033512

Both IR items therefore carry a reason starting 'tool:'. The project's own
check, ``make ir-top``, spreads each slice's current over its pins. VDD
meets the 1.4% share there (1.289%), and VSS does not (1.742%). The worst
VSS drop lies in the die's two south corners, whose bump sites both belong
to VDD in the checkerboard, 52 um from the nearest VSS bump.

The run had not finished when the results above were committed: after 160
minutes at ``-j 6`` it was in the 688 windows of its DRC deck (about 250
done), and lvs, routing, drc, goals and record had not reported. Its
figures are therefore not in ``runs/signoff.csv``, and the row of M9.W.5 in
``signoff/pending`` still gives top-21's figure and says so. The timing
audits (exceptions, constrained, sdc) passed after 150 minutes. The clocks
check found the port skew of the result registers at 39.3 ps against 37.0 ps
(``result_tag_q[114]`` at 574.3 ps against a mean of 613.6 ps, 19 of 232
port registers over), against 45.4 ps and 30 registers in top-21. The mutants
check passed. Its ``mutants.csv`` gives, of the first draw, 28 caught, 2 that
hung the bench and 1 proved equivalent, and of the control draw 18 caught,
1 hung, 4 proved equivalent, 1 set aside by rule and redrawn, and 1
survivor, the slice-select bit argued in the README.

Not run in this record: a layout change for the slew misses or the VSS
corners. The flow's extraction and the sign-off's differ by 11.6 ps on the
worst path, which was not traced.
