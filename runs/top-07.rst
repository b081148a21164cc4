top-07: supply drop of the top grid
===================================

The top is fed from a bump array at 50 um pitch, VDD and VSS alternating as
a checkerboard (16 x 8 bumps on the 768 x 403 um die). Each bump column has a
VDD and a VSS strap on M9 under it, so that a pad of either net covers a strap
of its own net. M8 straps run east to west, M7 straps north to south, and the
standard-cell rails reach M7 through the usual M5 and M6 straps.
``flow/fle_top/write_bumps.tcl`` writes five feed points on the M9 strap under
each pad (320 a net), as a ``[power]`` table that the sign-off configuration
can include.

The grid was judged on the placed layout of top-05 by a static drop analysis
of VDD, fed at those 320 points. The cells' power comes from default
activities (172 mW), not from the workload, and the slices' own drop is left
out. The worst drop lies in the engine's cells near x 272 um, y 321 um, where
placement packs the logic at the target density. The limits allow the top
2.1% of the supply.

.. list-table::
   :header-rows: 1

   * - grid or placement
     - worst drop
   * - M7 0.544 um at 10.8 um, M8 1.6 um at 12.5 um (top-05)
     - 4.77%
   * - as top-05, placement density 0.40 (top-07)
     - 4.28%
   * - M8 1.6 um at 6.25 um
     - 3.62%
   * - M8 2.0 um at 6.25 um
     - 3.30%
   * - M7 at 5.4 um, M8 1.6 um at 6.25 um
     - 3.16%

Spreading the cells bought little, and top-07 left the functional paths
worse in total slack (-328,493 ps against -156,894 ps), so the density stays
at 0.60. The M8 pitch is now 6.25 um, which costs no signal track. Halving the
M7 pitch would take a fifth of the M7 tracks for 0.46 points more, and M8
straps of 2 um are untried at sign-off, so neither was taken.

Not checked: the drop under the workload and at sign-off's feed points, VSS,
and current density. The drop is not closed at 3.6% against 2.1%.
