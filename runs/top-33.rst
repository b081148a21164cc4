top-33: scan enable repaired on fresh estimates (route not closed)
===================================================================

Run top-32 showed that the repair with the held test ports freed, at
placement and on the clock tree, estimated the wires while those ports were
still held, and so never saw the scan enable's long nets. The repair now
estimates the wires again after freeing the ports, and once more after
holding them. This run takes the top from placement with that change and
the route settings of top-31 (``make flow TOOL_THREADS=8`` in a build of
its own, from the scripts of commit 7f37c04 and the change). The slice ran
again for the changed common script and its ``final.def`` is unchanged
(SHA-256 ``120b07d80d4c6ae5...``).

The placement repair found 3,055 slew violations (2,928 in top-31) and the
clock tree's 42 (26), now including the ``SE`` nets that the tree builder
had stretched. Setup after the clock tree was +0.3 ps (+6.9 ps).

The detailed route then stopped with 586 violations in the channel under
the locators, at the west edge of the engine, the same place where top-30
failed:

::

    Violations left: 102 Short on M6, 78 Lef58EolKeepOut on M6, 65 Short on M2, 55 Lef58EolKeepOut on M4, ...
      16 at ( 312.47 211.72 ) - ( 313.09 212.85 ): more nets than tracks
    [WARNING DRT-9910] 586 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. Cure: more room at the places above: ...

The routed repair undid its first round, since the route it started from
had violations, and stopped there. The final stage's reroute cleared the
violations, and the layout ended at -68.0 ps (TNS -720.4 ps) by the flow's
extraction, with 263 pins past their limits.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - top-31
     - top-33
   * - setup after placement, after the clock tree
     - +44.3 ps, +6.9 ps
     - +25.4 ps, +0.3 ps
   * - global route overflow, first and incremental (GRT-9010)
     - 4,041, 6,721 tracks
     - 3,929, 5,706 tracks
   * - router violations after the detailed route
     - 4
     - 586
   * - final setup, TNS, hold
     - -0.2 ps, -0.2 ps, +11.9 ps
     - -68.0 ps, -720.4 ps, +12.7 ps
   * - pins past their limits after the routed repair
     - 170
     - 263
   * - hold buffers (clock tree, global route)
     - 4,723, 14,357
     - 4,606, 12,748

The channel under the locators closes in some runs and not in others with
the same settings (top-29 and top-31 closed, top-30 and this run did not),
so its tracks are short by a small margin. Run top-34 gives the channel's
horizontal layers more of their tracks in the global route. Not run on this
layout: the sign-off and the own checks.
