top-21: whole sign-off of the top, on top-20
============================================

top-21 ran the sign-off command whole, with ``--record``, on the layout of
top-20, after the slice's run slice-12. It took about 130 minutes at
``-j 6``, and every check reported. The verdict is FAIL: 24 checks passed,
drc, slack, clocks and electrical failed, and ir, levels and goals are open
(their misses are listed). The full printed result is in
``signoff_excerpts.rst``.

What top-20's changes mended, against top-19:

.. list-table::
   :header-rows: 1

   * - item
     - top-19 (layout top-18)
     - top-21 (layout top-20)
   * - ``hold/shift/SS``
     - -70.3 ps at ``scan_in[32]``
     - passes
   * - ``port_buffers``
     - ``scan_in[32]`` bare
     - passes
   * - clock ``slew/*``
     - 64.7 ps on 24 pins
     - passes
   * - ``setup/func/SS``
     - -34.0 ps, 8 ends, 145 ps in all
     - -35.0 ps, 82 ends, 540 ps in all
   * - ``slew/func/SS``
     - 151 pins
     - 243 pins
   * - clock ``port_skew/func/SS``
     - passes
     - 45.4 ps against 37.0 ps, 30 of 232 port registers

Checks that reported at the top for the first time::

    PASS  routing      5 of 5 items passed, 7112 s
    FAIL  drc          3 of 4 items passed, 7759 s
            fail rule/M9.W.5: 32 of 'Max. width of M9 : 2000nm' at (475.02, 208.28) in fle_top, (375.02, 208.28) in fle_top, (367.43, 208.28) in fle_top and 29 more; stock blocks have none
    PASS  faults       1 of 1 items passed, 171 s

LVS passed, and the planted locator fault made the bench fail, as the
``faults`` check requires. The DRC fault is the top's own grid: its M9
straps are 5.6 um wide, and the kit allows 2 um. Splitting each strap into
straps of 2 um or less needs a new grid and a new run of the top, which was
not made.

The setup miss now covers the slices' ``key_flow`` and ``key_tag`` inputs
as well as ``key_valid``. The sign-off's reference register for the port
budgets is ``u_engine.entry_q[7][109]`` at 689 ps, while the flow had taken
``u_locator.pair_rdata_q[3][25]`` at 557 ps, so the 45 ps of delay at the
slices' clock pins bought much less at sign-off than in the flow (see
``top-22.rst``). The new port skew miss is on the result registers at the
north edge, which the tree reaches 45 ps before the mean.
