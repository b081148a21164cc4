top-01 and top-02: locator orientation trial
=============================================

The first top floorplan put the eight locators (``fakeram7_2048x39``,
20.33 x 166.6 um) in two rows of four across the north strip, turned by 90
degrees, so that the update engine could sit between the rows. The lower row
was placed R270 (pins north) and the upper row R90 (pins south), so that both
pin edges faced the engine. That strip is 65 um tall and gives a die of about
740 x 299 um.

The trial placed a netlist made for it: the top's ports, four stand-in slices
of 175 x 223 um, and the eight locators with one flip-flop on every locator
pin (736 pins). The netlist, the stand-in abstract and the driver stay under
``build/trial``. Both runs used the committed floorplan, pin and power grid
scripts, then global and detailed placement, ``pin_access``, global routing
and detailed routing of every net.

Turned, no locator pin can be reached. The pins are 24 nm squares on M4 at
the macro edge, and the macro obstructs M4 over its whole outline. Once the
macro is turned, M4 runs along that edge, so a wire cannot enter the pin on M4,
and the enclosure of a via from M5 overlaps the obstruction. This held with
every pin centred on an M5 track and an M4 track, and with the access vias
kept inside the pins (``pin_access -via_in_pin_bottom_layer M4
-via_in_pin_top_layer M5``). The router found no access point for any of the
736 locator pins, and a detailed route forced through left 1,592 violations,
among them 736 shorts on M4, one at each locator pin.

Upright (R0 and MY), every pin is reached from the west or east on M4 and the
same netlist routes clean. The locators therefore stand upright in one row of
eight. The two locators of slice ``s`` are placed over that slice at a quarter
and three quarters of its width, with their pin edges facing each other, and
the engine's logic for the slice lies between them.

.. list-table::
   :header-rows: 1

   * - figure
     - top-01, turned
     - top-02, upright
   * - locator pins without access point
     - 736 of 736
     - 0 of 736
   * - router violations left
     - 1,592 (1,575 on locator nets)
     - 0
   * - north strip
     - 65.4 um
     - 175.3 um
   * - die with the 175 x 223 um stand-in slice
     - 739.2 x 299.2 um, ratio 2.47
     - 739.2 x 409.1 um, ratio 1.81

Outline with the upright locators
---------------------------------

The width is set by the slices. The slice pitch is the slice width plus the
widest channel allowed (12 um), rounded down to the 0.432 um macro grid, so the
core is three pitches plus one slice wide. The height is the sum of the margin
(2.16 um), the south strip (24 rows, 6.48 um), the slice, the gap below the
locators (4.32 um), the locator height (166.6 um), the gap above them
(4.32 um) and the margin. With the slice abstract of 182.088 x 216.27 um the
script derives a channel of 11.88 um and a die of 768.312 x 402.570 um
(309,300 um2, ratio 1.91). Any change of the slice abstract moves these
figures, so the floorplan must be run again whenever the slice views change.

Not checked in the trial: timing, and the slices' own pins, which belonged to
the stand-in abstract.
