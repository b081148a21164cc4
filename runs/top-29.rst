top-29: buffered test ports and clock balance on the routed top
================================================================

Run top-27 left three layout misses at the top whose cause lay in the flow
rather than in the design: slew on 306 pins, 84 of them ``SE`` pins on
``scan_en`` and 20 ``SI`` pins on the scan inputs, the port skew of the
result registers (39.3 ps against 37.0 ps), and the flow's own setup slack
(-1.7 ps). This run takes both levels through ``make flow TOOL_THREADS=8``
with three changes, from the scripts of commit 9803683 (first final stage)
and 3a0f592 (second):

* Placement frees the ports named in ``place(buffer_held_ports)`` while
  ``buffer_ports`` and ``repair_design`` run, and holds them again after.
  Held by case analysis, ``scan_en``, ``test_mode`` and the scan inputs had
  been passed over, and their nets were never buffered. The top also repairs
  every net to 80% of its slew and load limits there
  (``place(design_margin) 20``), and the routed repair to 90%.
* The final stage delays the clock of result registers that arrive more
  than 25 ps early of the mean, on the extracted routed tree
  (``flow/port_balance.tcl``). On the routed database of top-26 this put 8
  buffers on 6 leaves and took the earliest result register from 42.6 ps
  to 22.4 ps early, with a clean route.
* The final stage also brings each slice's clock pin back to the top's mean
  less the slice's insertion on the routed tree (second final stage).

The slice's stages ran again, since their stamps take the changed scripts,
and its ``final.def`` came out byte for byte as slice-16's (SHA-256
``120b07d80d4c6ae5...``), so slice-18's sign-off still stands for it.

First final stage
-----------------

With only the first two changes, the routed repair ended at -37.4 ps, on
``key_ready[5]`` from ``u_slice2``. The slices' clock pins had been aligned
at the global route, on that stage's estimates, and the routed mean of the
top's registers came out 55 ps earlier than those estimates:

::

    cts: u_slice2 clock pin at 319.4 ps for a target of 323.5 ps (top mean 645.6, block insertion 322.1), 4 buffers added
    port_balance: u_slice2 clock pin 314.9 ps against a target of 268.9 ps (mean 591.0, block insertion 322.1), -2 buffers of 22.3 ps

So the slices were 29 to 46 ps late on routed wires, and their outputs
left late against budgets that count from the top's mean. The result
registers, by contrast, were all within 25 ps of the mean on this tree, so
the port balance added no buffer.

Second final stage
------------------

The final stage now takes one delay buffer out of the chains of
``u_slice0`` and ``u_slice1`` and two out of those of ``u_slice2`` and
``u_slice3`` before the routed repair. The repair then closed in two rounds:

::

    [INFO RCX-0911] Round 2 kept: setup slack -1.112, total -1.112, hold slack 13.321, pins at or over limits 737.
    [WARNING RCX-0952] 174 pin(s) are past their library's limit of slew or load (209 when the repair began), the worst by 112 %: rebuffer10625/A.

.. list-table::
   :header-rows: 1

   * - figure
     - top-26
     - top-29, first final stage
     - top-29
   * - placed setup, clock tree setup (flow)
     - +30.6 ps, -1.7 ps
     - +44.3 ps, +1.5 ps
     - same
   * - global route setup, overflow (GRT-9010, as in ``runs.csv``)
     - -234.6 ps, 4,304 tracks
     - -301.9 ps, 4,009 tracks
     - same
   * - final setup (flow), TNS
     - -1.7 ps, -2.6 ps
     - -37.4 ps, -295.7 ps
     - -1.1 ps, -1.1 ps
   * - final hold (flow)
     - +10.8 ps
     - +10.0 ps
     - +13.3 ps
   * - pins past their limit after the routed repair (flow)
     - 252
     - 182
     - 174
   * - router violations, antennas, wiring faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - hold buffers (clock tree, global route, routed repair)
     - 4,056, 10,166, 0
     - 4,689, 12,250, 0
     - same
   * - design area
     - 200,197 um2
     -
     - 200,481 um2

The place stage found 2,928 slew violations against its margin, where
top-26 found 2,116 without one, and inserted 5,763 buffers (5,588).

Sign-off timing
---------------

The sign-off's slack, clocks and electrical checks were run on this layout
with ``signoff run signoff/fle_top.toml --only slack,clocks,electrical -j 3``
in a folder of its own, beside the whole sign-off of top-26 (run top-28).
Slack and electrical reported after 26 minutes; the clocks check, which took
172 minutes in top-28, had not reported when this record was written.

::

    FAIL  slack        35 of 36 items passed, 1589 s
            fail setup/func/SS: -0.001398 ns (at least 0), upd_rsp_ptr_q[399]$_DFF_P_/QN to agent_ptr_q[399]$_DFF_P_/D; 1 of 38118 endpoints miss, by 0.001398 ns in all
    OPEN  electrical   7 of 13 items passed, 1587 s
            fail slew/func/SS: 211 pins over; worst u_locator.g_pair_rdata[3].u_rdata_gate.u_icg/SE 0.6873 ns (at most 0.32), rebuffer10625/A 0.6588 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-26 (runs top-27, top-28)
     - top-29
   * - setup at SS
     - +9.9 ps
     - -1.4 ps, 1 of 38,118 endpoints (``upd_rsp_ptr_q[399]`` to ``agent_ptr_q[399]``)
   * - hold at FF
     - +11.6 ps
     - +4.6 ps
   * - slew over 0.32 ns, SS, TT, FF
     - 306, 102, 72 pins
     - 211, 74, 49 pins
   * - worst slew
     - 1.172 ns at a locator gate's ``SE``
     - 0.687 ns at the same pin

The worst ``SE`` pin is now on a buffered net, but a poor one: placement
built the tree, and ``rebuffer3171`` (``BUFx3_ASAP7_75t_R``) drives 15
``SE`` pins of the locator gates at 0.687 ns. The later stages hold
``scan_en`` by case analysis again, so no repair after placement looks at
that tree. Freeing the held ports for the design repair of the clock tree,
global route and routed repair stages is the next step (not run). The setup
miss is on the engine's agent pointer bus, the same kind of path as
top-26's worst, and the flow's own extraction read -1.1 ps on this layout.

Not run on this layout: the whole sign-off (only its slack, clocks and
electrical checks ran), the project's own checks (flat timing, ``make
ir-top``, power ratio, equivalence, scan shift, four-state), and the
hand-off views. The VSS drop in the south corners was not touched.
