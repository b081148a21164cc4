top-28: the top's whole sign-off on the layout of top-26
=========================================================

Run top-27 stopped in its DRC windows. This run is the first whole run of
the top's sign-off on the adopted outline, on the same build (``make flow
TOOL_THREADS=8`` at commit 6990962, runs slice-16 and top-26), with
``signoff run signoff/fle_top.toml -j 8 --record``, after the slice's run
slice-18. It had run 3 h 50 min when this record was written. A layout run (top-29) and the sign-off's
slack and electrical checks on it ran beside it.

Every check that top-27 reported gives the same figures here, so the run
repeats exactly: setup +9.9 ps at SS on ``upd_rsp_ptr_q[115]`` to
``agent_ptr_q[115]``, hold +11.6 ps at FF, slew 306 pins at SS, the port skew
of the result registers 39.3 ps against 37.0 ps, and the IR items at the
slices' single nodes (3.173% VDD, 4.787% VSS). Signoff 1.6d still draws each
slice's 0.1787 W at one node, as the rows of ``ir/VDD.voltage.csv`` show:

::

    u_slice0,VDD,M1,103.8150,103.5150,0.677789
    u_slice1,VDD,M1,318.9510,103.5150,0.688639

so both IR rows keep their reason starting 'tool:'.

New in this run are the checks that top-27 never reached:

::

    PASS  lvs          7 of 7 items passed, 11399 s
    FAIL  drc          3 of 4 items passed, 12270 s
            fail pending/rule/M9.W.5: nothing fails under the pending row fle_top:drc:rule/M9.W.5: remove the row

The deck ran on 688 of the die's 3,440 windows and found no marker in a judged rule. The 1.8 um M8 and
M9 straps of top-26 meet the 2 um width rule that top-21's 5.6 um straps
broke, and the row of M9.W.5 was kept in ``signoff/pending`` only because no
run had measured the rule. The run fails on that stale row alone among the
checks listed above; the row is now removed.

When this record was committed, 3 h 50 min after the start, the run was in
its routing check (the router's checker, tile by tile), and routing, goals,
faults and the record had not reported. The record is therefore not in
``runs/signoff.csv`` yet, and the die-area goal and the planted fault of the
top are not measured on this layout.

Not run in this record: the project's own checks, which ran on the same
layout in top-27 and did not change.
