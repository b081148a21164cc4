top-42: VSS straps over the end slices' south corners
=====================================================

Run top-41 showed that the south corners need more VSS metal, not a
different split of M8. Run top-37 had added VSS M7 straps over the whole of
every slice and reached 1.298%, but the re-routed top lost 36 ps after
detailed routing, and 89 of the route pieces that crossed the new straps lay
at the slices' north edges. Only u_slice0's and u_slice3's outer south
corners miss the 1.4% share, so this run puts the extra straps there alone.

The power grid stage (``flow/pdn_top.tcl``) now finds the two end slices,
takes the grid's own M7 straps over the outer part of each and adds VSS
straps of the same width between them, with vias to the slice's VSS pins
and to the VSS M8 straps. It takes each via's master and rows from the
grid's own VSS vias in the corner. Settings ``power(corner_vss_*)`` give the
share of the slice's width, the height from the south edge, the straps in
each gap (2) and their least centre spacing (0.9 um).

Drop
----

Each row is the grid stage on the floorplan database, with its special
wiring put into a copy of top-38's ``final.def``, judged by ``make ir-top``
with the power tables of run top-39. Trials s1 to s8 edited the DEF
directly, before the stage's script was written.

.. list-table::
   :header-rows: 1

   * - grid
     - corners (share of width, height)
     - straps added
     - worst VSS
     - worst VDD
   * - top-38
     - none
     - 0
     - 1.733% (u_slice0, 12.15, 16.73)
     - 1.203%
   * - s7 (DEF edit)
     - 30%, 80 um
     - 126
     - 1.294% (u_slice1)
     - 1.203%
   * - s6 (DEF edit, one strap a gap)
     - 50%, 80 um
     - 111
     - 1.368%
     - 1.203%
   * - c1, the script, first form
     - 30%, 80 um
     - 64
     - 1.294% (u_slice1)
     - 1.203%
   * - c2, pin vias within the grid's span
     - 30%, 80 um
     - 64
     - 1.407% (u_slice3, 848.57, 16.73)
     - 1.203%
   * - v3
     - 40%, 100 um
     - 88
     - 1.388% (u_slice3, 848.57, 16.73)
     - 1.203%
   * - v4
     - 50%, 120 um
     - 110
     - 1.383%
     - 1.203%

The script adds straps only where the gap leaves 0.9 um between centres, so
it adds fewer than the DEF edits. c1 put pin vias over the last 2 um of
u_slice3's VSS pins, beyond the east end of the grid's own vias there. The
router of the layout run below reported each of them as a short with the
slice (13 markers, one for each pin row, ``Short net:VSS inst:u_slice3`` on
M6), since the slice's pins stop short of its east edge, where its
obstructions begin. c2 keeps the vias within the grid's own span, and
u_slice3's east pin end then sets the worst drop. Wider or taller corners
gain little (v4), since that node is fed along the pin from the last via.
v3 is taken into run top-43.

Layout
------

The top was placed and routed again with c1 (``make fle_top-eco
TOOL_THREADS=4`` in a build of its own, scripts on a branch, not on main).
The release build ran at 8 threads, so part of each difference is the
thread count.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - release (top-31, top-38)
     - c1 grid
   * - setup after placement, clock tree
     - +44.3, +6.9 ps
     - +39.1, -3.3 ps
   * - global route overflow, first and after repair
     - 4,041, 6,721 tracks
     - 4,176, 7,161 tracks
   * - setup at global route, after detailed routing
     - -279.3, -46.7 ps
     - -256.4, -78.7 ps
   * - setup, hold after the routed repair
     - -0.2, +11.9 ps
     - -10.1, +12.8 ps
   * - after the engineering change
     - -0.1 ps, 0 router violations, 0 pins over limits
     - -10.2 ps, 13 router violations, 6 pins over limits

The clock tree came out longer. The tree stage's mean arrival at the top's
registers was 686.9 ps against the release's 577.0 ps (``cts: u_slice0
clock pin at 373.9 ps for a target of 364.8 ps (top mean 686.9, ...)``), and
the stages inserted 26,044 hold buffers against 19,080, most of the
difference at the tree (8,465 against 4,723) and in the global route's last
round (6,401 against 2,940). The trial of run top-37, at 8 threads with its
denser M7, had a mean of 614.2 ps. The cause was not found: the thread count
and the grid both differ from the release, and no run at 4 threads without
the grid change was made to separate them.

The worst setup path in both is the configuration response path
(``u_rsp_fifo.mem`` to ``u_output.data_q``), whose registers stand at about
(392, 272) um in the north strip, far from either corner, so the grid did
not cause it. The 13 router violations are the pin vias of c1 described
above. The layout was not signed off.
