top-41: VSS on the south corners' M8, not adopted
=================================================

``make ir-top`` misses the top's 1.4% share on VSS alone, at the outer south
corners of the end slices: 1.733% at u_slice0's pin (12.15, 16.73) and
1.672% at u_slice3's (848.57, 16.73), with 1.294% at u_slice1 and 1.185% at
u_slice2 (top-38's layout, power tables of run top-39). Both south corner
sites of the 17 x 8 bump checkerboard are VDD, and half of the drop at the
worst node lies on M8 (run top-37). VDD passes with 1.203%, so this trial
hands some of the corners' VDD M8 straps to VSS and leaves the total metal
as it is. M8 carries power only, so the signal routing would not change.

Each trial cuts the VDD M8 straps below a height at the outer ends of the
die and puts a VSS strap of the same width on the freed track, 1.2 um from
the cut end, with vias to the VSS M9 and M7 straps that cross it. The VDD
vias on the freed pieces go. The special wiring was edited in a copy of
top-38's ``final.def`` and judged with ``make ir-top IR_TOP_DEF=...``. The
script was not committed, since the grid was not adopted.

.. list-table::
   :header-rows: 1

   * - trial
     - corners (west, east, height)
     - VDD straps handed over
     - worst VDD
     - worst VSS
   * - top-38
     - none
     - none
     - 1.203%
     - 1.733%
   * - t1
     - x < 60 and x > 793 um, y < 60 um
     - all 9
     - 7.425%
     - 1.501%
   * - t2
     - the same
     - every other one (5)
     - 2.385%
     - 1.574%
   * - t3
     - x < 40 and x > 813 um, y < 40 um
     - all 6
     - 4.134%
     - 1.633%
   * - t4
     - x < 80 and x > 773 um, y < 100 um
     - every other one (8)
     - 1.575%
     - 1.498%
   * - t5
     - x < 60 and x > 793 um, y < 60 um
     - two in three (6)
     - 1.582%
     - 1.556%

No trial meets the share on both nets. The corner VDD bump feeds the corner
through the same M8 straps, so VDD rises as fast as VSS falls, and the best
trial (t4) only moves the worst node from 1.733% to 1.575%. The corners need
more metal, not a different split of it. Run top-42 adds VSS straps on M7
over the corners instead.
