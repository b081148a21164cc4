slice-15 and slice-16: key and request registers on leaf gates
===============================================================

The top's sign-off (run top-21) missed setup by 35.0 ps on the slices'
``key_valid``, ``key_flow`` and ``key_tag`` inputs. In the slice, the one
clock gate of each lane's 336 key and tag registers, enabled by
``key_valid && key_ready``, sat two tree levels below the slice's clock pin
(186 ps after it in slice-14, against a mean register arrival of 340 ps), so
its enable check came long before the registers that the port budget counts
from. ``key_ready`` came from a register behind the root gate.

Slice-15 changes the RTL: each lane's key register hangs on eight gates of 40
bits and the tag on a ninth, so each gate drives one small group and the tree
builder puts it near its registers, and ``key_ready`` is launched from the
free clock. Its terms change only on gated edges, and the root gate stays
open one cycle past the work, so it takes the same values. The slice's
result pins go back to the ends of the north edge and the table agent's pins
to 12% to 88% of it (see top-24). Slice-15 then missed by 26.4 ps at the
agent's request gate, the same fault on the ``upd_`` side:

::

    Startpoint: upd_valid (input port clocked by core_clk)
    Endpoint: u_agent.u_request_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
      906.4 ^ u_agent.u_request_gate.u_icg/CLK    (mean register arrival 346.5 ps)
     -26.4   slack (VIOLATED)

Slice-16 splits the agent's 571 request registers the same way: one gate for
the command and one for each bank's 128 bits of write data. It closes.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-14
     - slice-15
     - slice-16
   * - placed, setup
     - +34.7 ps
     - +40.5 ps
     - +45.9 ps
   * - clock tree, setup
     - +9.6 ps
     - -16.7 ps
     - +14.2 ps
   * - global route, overflow
     - 3,794
     - 2,539
     - 3,420
   * - routed repair (final), setup and hold
     - +4.2 ps, +12.9 ps
     - -26.4 ps, +11.6 ps
     - +6.5 ps, +10.5 ps
   * - hold buffers (clock tree, global route, routed repair)
     - 4,397, 3,478, 4
     - not counted
     - 4,962, 1,001, 1,050
   * - key_valid setup at the slice pin (timing view, smallest slews)
     - -14.7 ps
     - not read
     - see top-25

The slice's mean register arrival at SS is 322.1 ps from its clock pin
(written with its views), and its timing view gives a clock tree path of
277 to 354 ps. The bench passes all twelve runs with the new RTL. The slice
is signed off in run slice-18, and again in slice-19.
