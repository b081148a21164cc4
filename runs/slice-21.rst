slice-21: key_ready's budget for flat timing
============================================

``make flat-timing`` on the release build misses setup at SS by 5.84 ps from
``u_slice1/u_agent.key_ready[0]`` to the top port ``key_ready[2]`` (run
top-39). The slice's own run meets its ``key_ready`` budget of 330 ps from
its mean register arrival with about 42 ps to spare, so the slice's repair
left the path weak: the register's ``QN`` (``SDFHx1``) drives a
``BUFx2`` and an ``INVx1`` that switches with a 136 ps slew before the
output buffer. Flat timing adds what the slice's run cannot see, the 5%
derate on the top's clock paths to the slice pin (late, 313 ps) and to the
top's registers (early, 589 ps), about 45 ps together::

    u_slice1/u_agent.key_ready[0]$_SDFF_PP0_/CLK   658.81
    u_slice1/u_agent.key_ready[0]$_SDFF_PP0_/QN    756.59
    u_slice1/_053868_/Y (INVx1_ASAP7_75t_SL)       900.65   slew 135.99
    key_ready[2] (out)                             981.02
    slack (VIOLATED)                                -5.84

``constraints/fle_slice.ports.sdc`` now gives ``key_ready`` its own budget,
375 ps (330 ps and the 45 ps of derate). The slice was synthesized and laid
out again with it (``make fle_slice-views fle_slice-gds TOOL_THREADS=4`` in a
build of its own, on a branch, not on main).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-16 (release)
     - slice-21
   * - setup at placement, clock tree (flow)
     - +45.9, +14.2 ps
     - +28.5, +4.2 ps
   * - setup, hold after detailed routing (flow)
     - -61.6, +9.7 ps
     - -12.8, +5.2 ps
   * - setup, hold after the routed repair (flow)
     - +6.5, +10.5 ps
     - -0.3, +10.5 ps, 0 router violations
   * - mean register arrival at SS (view)
     - 322.1 ps
     - 328.0 ps

The new worst path in the slice's flow is ``upd_valid`` to the enable of the
clock gate ``u_agent.g_wdata_gate[3]`` (-0.3 ps in the flow's extraction),
not ``key_ready``. The slice's sign-off was not run.

Flat timing with the new slice's netlist and the sign-off's extraction of
it (``signoff run --only parasitics`` with its own folder), beside the
release top's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - session
     - release (top-39)
     - release top with slice-21
   * - func SS setup
     - -5.84 ps at ``key_ready[2]``
     - +10.40 ps (slice to output +40.37 ps)
   * - func FF hold
     - +3.90 ps
     - -10.63 ps (TNS -1,373 ps) at ``key_flow[386]`` into ``u_slice0``

The setup miss is gone. The hold miss is at the slices' key input
registers, whose clock the top balanced for slice-16's tree (322.1 ps at
SS) and not for slice-21's (328.0 ps), so this pairing is no layout. The top must be laid out again against slice-21's views, which run
top-43 does.
