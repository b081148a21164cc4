top-32: the top's sign-off on the layout of top-31 (stopped)
=============================================================

This run is ``signoff run signoff/fle_top.toml -j 8 --record`` on the
build of top-31 (commit ecdd02e), after the slice's whole sign-off slice-19
on the same build. It was stopped after 55 minutes, with its DRC at 124 of
688 windows and its routing and clock checks still running, for two
reasons. Its power and IR checks had ended in an error, because a second
sign-off of the slice, started by mistake 23 minutes into this run, had
emptied the slice's result folder that both read:

::

    ERROR power        0 of 1 items passed, 1740 s
            error run: macro.report: there is no file build/signoff/fle_slice/report.json

And its electrical check showed that the clock tree's slew repair of
top-31 had not reached the scan enable at all (below), so the layout was
to be built again.

What it measured
----------------

::

    FAIL  slack        36 of 37 items passed, 1402 s
            fail pending/setup/func/SS: nothing fails under the pending row fle_top:slack:setup/func/SS: remove the row
    OPEN  electrical   7 of 13 items passed, 1391 s
            fail slew/func/SS: 196 pins over; worst u_locator.g_pair_rdata[0].u_rdata_gate.u_icg/SE 0.6788 ns (at most 0.32), rebuffer10414/A 0.5578 ns (at most 0.32)

Every timing item passes. The worst setup path at SS is
``upd_rsp_ptr_q[65]`` to ``agent_ptr_q[65]`` at +9.3 ps, and hold is
+4.7 ps at FF, both from the check's own reports
(``timing/func/SS/sta.tsv``, ``timing/func/FF/sta.tsv``). The slack check
fails only on the pending row of top-29's -1.4 ps, which no longer misses.
The checks from lock to mutants that are not named above passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-29
     - top-31
   * - setup at SS, hold at FF
     - -1.4 ps, +4.6 ps
     - +9.3 ps, +4.7 ps
   * - slew over 0.32 ns at SS, TT, FF
     - 211, 74, 49 pins
     - 196, 68, 45 pins
   * - worst slew
     - 0.687 ns at a locator gate's ``SE``
     - 0.679 ns at another locator gate's ``SE``

Why the scan enable was not repaired
------------------------------------

The locator read gate ``u_locator.g_pair_rdata[0].u_rdata_gate.u_icg``
stood at (397, 290) after placement, among the engine's registers, and the
clock tree builder moved it to (103, 259), beside the registers that it
clocks. Its ``SE`` pin stayed on the scan enable net of the engine's
registers, whose BUFx3 (``rebuffer4217``) stands at (405, 301). The clock
tree stage repaired slew after that move, with the held ports freed, but it
estimated the wires while they were still held. An estimate leaves the
nets of constant ports without wires, so that net read 0.10 ns at the gate.
Estimated again with the ports free, on the same database, it reads
0.94 ns, and 43 pins are over the limit instead of 4:

::

    u_locator.g_pair_rdata[0].u_rdata_gate.u_icg/SE ^ 82.54:104.35 v 58.64:75.76     (held when estimated)
    u_locator.g_pair_rdata[0].u_rdata_gate.u_icg/SE ^ 926.03:941.83 v 865.40:877.22  (free when estimated)
    freed then estimated: 43 slew violators

Placement had the same fault since top-29. The repair with the held ports
freed now estimates the wires again after freeing them (run top-33).

The rest of the slew
--------------------

The other pins over the limit are on nets that the global route sent far
round the congestion under the locators at the engine's west edge. For
example, ``rebuffer44299`` and ``rebuffer44300`` stand 97 um apart and are
joined by 501 um of wire, and ``upd_rsp_ptr_q[638]`` reaches
``rebuffer10414`` 37 um away over 184 um. Of the 6,721 tracks of the
global route's final overflow, 4,987 lie between x = 300 and 350 um and
y = 200 and 250 um, on the horizontal layers M2, M4 and M6.

Not run: DRC past 124 windows, LVS, routing, clocks (port skew), goals,
faults and the record, and the power and IR checks (error above).
