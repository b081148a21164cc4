top-34: more horizontal tracks for the global route under the locators
=======================================================================

Run top-33 failed to route the channel under the locators, where the
engine's buses to the two western slices run east and west in 24 um between
the slices' north edge (y = 202.5 um) and the locators (y = 226.6 um). The
global route had kept 15% of every layer free, and its overflow lay on the
horizontal layers M2, M4 and M6. This run keeps 10% of M4 and 5% of M6
free, and the rest as before, on top-33's clock tree database
(``make flow TOOL_THREADS=8`` in a build of its own).

Flow
----

The global route's overflow fell from 3,929 to 389 tracks (first pass) and
from 5,706 to 1,886 (after repair), and the detailed route closed with no
violation in under 3 minutes, where top-31 had taken 15 minutes to end with
4. The routed repair kept its second round at -1.310 ps and undid the rest:

::

    [INFO RCX-0911] Round 2 kept: setup slack -1.310, total -1.310, hold slack 11.808, pins at or over limits 728.
    [WARNING RCX-0952] 217 pin(s) are past their library's limit of slew or load (237 when the repair began), the worst by 134 %: rebuffer11166/A.

Sign-off
--------

``signoff run signoff/fle_top.toml --only slack,electrical,power,ir
--out build/signoff/top34_timing -j 6`` on this layout:

::

    OPEN  electrical   7 of 13 items passed, 1346 s
            fail slew/func/SS: 180 pins over; worst rebuffer11166/A 0.7884 ns (at most 0.32), rebuffer42562/A 0.7411 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 1348 s
            fail setup/func/SS: -0.030536 ns (at least 0), upd_rsp_ptr_q[315]$_DFF_P_/QN to agent_ptr_q[315]$_DFF_P_/D; 11 of 38118 endpoints miss, by 0.1275 ns in all

No ``SE`` pin is over the limit now, since the clock tree stage repairs
the scan enable on fresh estimates. The setup miss and the remaining slew
are on the same kind of net as before, two-pin nets of the engine's answer
buses in the channel that the router took far round: ``rebuffer43583`` and
``rebuffer11166`` stand 71 um apart at y = 207 um and are joined by 562 um
of wire, and three more of the worst nets are 82 to 89 um long by
placement and 529 to 562 um as routed. With more tracks the global route
sent fewer nets round, but those that it did send went further, and the
sign-off reads them 30.5 ps short where the flow's own extraction read
1.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-31 (sign-off run top-32)
     - top-34
   * - global route overflow, first and after repair
     - 4,041, 6,721 tracks
     - 389, 1,886 tracks
   * - router violations after the detailed route
     - 4
     - 0
   * - final setup (flow)
     - -0.2 ps
     - -1.4 ps
   * - setup at SS (sign-off)
     - +9.3 ps
     - -30.5 ps, 11 endpoints
   * - slew over 0.32 ns at SS, TT, FF (sign-off)
     - 196, 68, 45 pins
     - 180, 74, 61 pins
   * - worst slew (sign-off)
     - 0.679 ns at a locator gate's ``SE``
     - 0.788 ns at ``rebuffer11166/A``

The layout is not adopted. The channel itself is short of horizontal tracks
for the buses that cross it, so changing how much of them the global route
may use moves the misses between timing and routability. The buses need
another way between the engine and the western slices, for example over
the locators on M6, where the layers above M4 are free, or a narrower
answer bus from the pipelined engine. Not run on this layout: the rest of
the sign-off and the own checks.
