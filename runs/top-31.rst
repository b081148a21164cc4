top-31: slew repair on the clock tree, routed repair for small gains
====================================================================

This run keeps the first change of top-30 and drops the second. The clock
tree stage repairs slew and load on every net to 80% of their limits, with
the held test ports freed, before its setup repair. The global route stage
runs no design repair, since on top-30 it overflowed the channel under the
locators. The routed repair also buffers the held ports' nets and, on a
miss under 2% of the period, routes a round for any gain and shortens late
nets at the end. Both levels ran from an empty build with ``make flow
TOOL_THREADS=8`` at commit ecdd02e. The slice's ``final.def`` is byte for
byte that of slice-16 (SHA-256 ``120b07d80d4c6ae5...``), and its whole
sign-off (slice-19, below) passes again.

Flow
----

The clock tree stage found 26 slew and 1 load violation, repaired them
with 37 buffers and 39 resized cells, and ended with 4 pins over the slew
limit, none of them on the scan enable. The routed repair kept its fourth
round at -0.159 ps and then made rounds for small gains, none of which it
kept:

::

    [INFO RCX-0911] Round 4 kept: setup slack -0.159, total -0.169, hold slack 11.935, pins at or over limits 717.
    [INFO RCX-0958] Setup misses its target by under 2 % of the period: rounds are also made for small gains.
    [INFO RCX-0911] Round 11 kept: setup slack -0.161, total -0.173, hold slack 11.935, pins at or over limits 669.
    [WARNING RCX-0952] 170 pin(s) are past their library's limit of slew or load (212 when the repair began), the worst by 81 %: rebuffer10414/A.

The pins left over the slew limit are on the engine's answer buses from
the slices, which cross the channel under the locators. The worst are
long wires driven by the repair's own buffers and by answer registers
themselves (``upd_rsp_ptr_q[638]/QN`` at 558 ps). The rounds that buffered
them lost up to 263 ps of setup and were undone.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - top-29
     - top-31
   * - setup after placement, after the clock tree
     - +44.3 ps, +1.5 ps
     - +44.3 ps, +6.9 ps
   * - global route overflow, first and incremental (GRT-9010)
     - 4,009 tracks, not recorded
     - 4,041, 6,721 tracks
   * - setup at the end of the global route, after the detailed route
     - -301.9 ps, not recorded
     - -279.3 ps, -46.7 ps
   * - final setup, TNS, hold
     - -1.1 ps, -1.1 ps, +13.3 ps
     - -0.2 ps, -0.2 ps, +11.9 ps
   * - pins past their limits after the routed repair
     - 174
     - 170
   * - router violations, antennas, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - hold buffers (clock tree, global route, routed repair)
     - 4,689, 12,250, 0
     - 4,723, 14,357, 0
   * - design area
     - 200,481 um2
     - 200,561 um2

Sign-off
--------

The slice's whole sign-off on this build, ``signoff run
signoff/fle_slice.toml -j 4 --record`` (run slice-19), gives SIGNOFF PASS
with the figures of slice-18. The top's whole sign-off on this layout (run
top-32) was stopped after 55 minutes. Every timing item passed in it
(setup +9.3 ps at SS, hold +4.7 ps at FF), and slew misses on 196 pins at
SS, the worst still an ``SE`` pin of a locator gate, for the reason given in
``runs/top-32.rst``.

The own checks ran on this build: the flow gate, the floorplan check,
equivalence of both levels, scan shift through all 36 chains of the top
and 8 of the slice, the four-state reset run and the SLVT share (10.0%)
pass. Not run on this layout: flat timing, ``make ir-top`` and the power
ratio, which read the top sign-off's parasitics and power tables.
