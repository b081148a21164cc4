top-35: scan enable repaired on fresh estimates at the clock tree only
======================================================================

Run top-33 estimated the held ports' wires again at placement and on the
clock tree, and its detailed route did not close. This run keeps placement
as in top-31 and estimates the wires again only in the clock tree stage's
repair, where the tree has moved the locator gates away from their scan
enable buffers, with top-31's route settings (``make flow TOOL_THREADS=8``
in a build of its own; the scripts were not committed). The slice's
``final.def`` is unchanged.

Placement came out as top-31's (+44.3 ps). The clock tree stage found 46
slew violations (26 in top-31) and ended at +10.2 ps. The global route's
overflow was 3,644 tracks in the first pass and 6,962 after repair, the
detailed route left 2 violations after 17 rounds, and the routed repair
kept its second round:

::

    [INFO RCX-0911] Round 2 kept: setup slack -6.946, total -11.218, hold slack 10.731, pins at or over limits 759.
    [WARNING RCX-0952] 198 pin(s) are past their library's limit of slew or load (224 when the repair began), the worst by 96 %: rebuffer10622/A.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - top-31
     - top-35
   * - setup after the clock tree
     - +6.9 ps
     - +10.2 ps
   * - global route overflow, first and after repair
     - 4,041, 6,721 tracks
     - 3,644, 6,962 tracks
   * - final setup, TNS, hold
     - -0.2 ps, -0.2 ps, +11.9 ps
     - -6.9 ps, -11.2 ps, +10.7 ps
   * - pins past their limits after the routed repair (case analysis on)
     - 170
     - 198
   * - hold buffers (clock tree, global route)
     - 4,723, 14,357
     - 4,756, 12,788

The routed layout is worse than top-31's on the flow's own figures, so it
is not adopted, and the sign-off was not run on it. Whether its ``SE`` pins
are all within the limit was not checked. The flow keeps top-31's scripts.
The repair on fresh estimates at the clock tree, which top-34 showed to
clear every ``SE`` pin, stays the fix to take up again once the channel
under the locators has room for the engine's buses.
