top-43: the next layout, corner straps with slice-21
====================================================

This run puts the two fixes of runs top-42 and slice-21 into one layout: the
VSS straps over the end slices' outer south corners (grid v3 of top-42, 40%
of the slice's width, 100 um high, 88 straps) and the slice of slice-21,
whose ``key_ready`` has its own 375 ps budget. The top was synthesized again
against slice-21's views and taken through every stage (``make
fle_top-eco TOOL_THREADS=4`` in a build of its own, on a branch, not on
main).

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - release (top-31, top-38)
     - top-43
   * - setup, hold after placement
     - +44.3, +27.4 ps
     - +31.8, +26.6 ps
   * - setup after the clock tree, tree mean at the top's registers
     - +6.9 ps, 577.0 ps
     - +3.0 ps, 642.9 ps
   * - global route overflow, first and after repair
     - 4,041, 6,721 tracks
     - 6,119, 8,889 tracks
   * - setup at global route, after detailed routing
     - -279.3, -46.7 ps
     - -248.0, -100.6 ps
   * - setup, hold after the routed repair
     - -0.2, +11.9 ps, 0 router violations
     - +5.5, +12.5 ps, 0 router violations
   * - after the engineering change
     - -0.1, +11.9 ps, 0 pins over limits
     - +5.2 ps (TNS 0), +12.3 ps, 1 pin over limits, 38 cells added
   * - hold buffers (tree, global route)
     - 4,723, 14,357
     - 5,578, 16,101
   * - design area
     - 200,582 um2
     - 201,006 um2

The worst path after the change is the configuration command crossing
(``u_cmd_fifo.mem[2][21]`` to ``u_engine.cmd_q[21]``). The flow's slack is
positive at the top for the first time since the engineering change stage
was added.

Flat timing with the sign-off's extraction of both levels (``signoff run
--only parasitics`` on each, in folders of their own) passes every session::

    session     setup WNS  setup TNS  hold WNS  hold TNS  ...  slice to output (setup / hold)
    func_slow   5.78       0.00       14.02     0.00      ...  42.75 / 150.37
    func_fast   174.88     0.00       10.37     0.00      ...  183.88 / 91.48
    flat-timing: PASS

against -5.84 ps at ``key_ready[2]`` on the release. The worst setup path is
now ``result_flow_id_q[80]`` to the port ``res_flow_id[94]``, and the worst
``key_ready`` path has 42.75 ps.

The grid is that of top-42's trial v3 (the special wiring of both is
identical), for which ``make ir-top`` gave VSS 1.388% and VDD 1.203% on
top-38's routing. ``make ir-top`` cannot read this layout itself until the
sign-off has written power tables for its instances.

The CI command (``.ci/run`` with an empty ``HOME``) was then run on a
clean clone of these scripts merged with the main line. Its flow, at 8
threads, rebuilt both final layouts byte for byte (``final.def`` SHA-256
``025b5a10...`` for the top and ``19442e5f...`` for the slice), so the
thread count does not change them. Every CI step passed in 44 minutes except
the flow gate, which stopped on the slice's -0.3 ps, not listed. Equivalence,
scan shift and four-state pass on both final netlists there.

The slice's whole sign-off of this layout fails port skew, 42.0 ps against
37.0 ps (run slice-22), so the layout is not adopted and its scripts stay on
a branch. The top's whole sign-off, the power ratio, the SLVT share and the
hand-off views were not run.
