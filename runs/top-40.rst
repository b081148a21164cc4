top-40: release 1.0, one make signoff call from a clean checkout
=================================================================

Release 1.0 had rested on a build whose two sign-off runs and own checks
were started one by one (runs slice-19 and top-39). Commit d175fdd lets
``make -j2 signoff`` run the slice's sign-off beside the top's flow, since
the slice's run needs only the slice's layout and views, and keeps each
level's exit status in ``build/signoff/<level>.status``. One call was then
made on a clean clone of d175fdd::

    make -j2 signoff TOOL_THREADS=8 SIGNOFF_JOBS=10 SLICE_SIGNOFF_JOBS=6

It took 3 h 54 min (07:40 to 11:34). The slice's sign-off (run slice-20)
ran from 07:44 to 08:05 at ``-j 6`` while the top's flow ran, so it added
nothing to the call's length. The flow rebuilt both final layouts
byte for byte (``cmp`` against the release build: slice-16's and top-38's
``final.def``), and every sign-off figure that ``--record`` writes came out
as in runs slice-19 and top-39, so ``runs/signoff.csv`` is unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, ``fle_slice`` (slice-20)
     - SIGNOFF PASS, 27 checks passed
   * - sign-off, ``fle_top`` (top-40)
     - SIGNOFF OPEN, 28 passed, open ``ir`` (VDD 3.172%, VSS 4.785% at the
       slices' single nodes, listed 'tool:') and ``goals`` (write-stall
       excess 2,072, insert 133 cycles)
   * - flow gate, floorplan check
     - pass, pass
   * - equivalence, scan shift, four-state
     - pass on both levels (36 and 8 chains)
   * - flat timing
     - FAIL, func SS setup -5.84 ps (TNS -22.55 ps) at ``key_ready[2]``,
       FF hold +3.90 ps
   * - ``make ir-top``
     - FAIL, VSS 1.733% at u_slice0's pin (12.15, 16.73), VDD 1.203%
   * - idle power ratio
     - 5.67% (11.838 of 208.644 mW), pass
   * - SLVT share
     - 10.0%, pass

The call ends with ``signoff: failed: flat-timing ir-top`` and exit code 2.
The top's figures: setup +10.5 ps at SS, hold +5.3 ps at FF, port skew
21.0 ps, DRC on 688 of 3,440 windows with no judged marker, routing check
9,863 s into the run. The excerpts are in ``runs/signoff_excerpts.rst``.

Not part of the call: the hand-off views (run handoff-03 on the same
layouts) and the drop maps (``make ir-maps``), which read the same sign-off
outputs as those of run top-39.
