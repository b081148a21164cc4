slice-23: a tighter skew bound for slice-21's port skew
=======================================================

Run slice-22 failed port skew on slice-21's layout (42.0 ps against 37.0 ps
at the table agent's write-data registers). The slice's tree is built with
``cts(max_skew)`` of 60 ps, so the tree builder may leave a leaf that far
from the rest. This run builds slice-21's placement again from the clock
tree on, with ``cts(max_skew)`` of 35 ps (``make fle_slice-views
fle_slice-gds TOOL_THREADS=4`` in a build of its own, on a branch, not on
main), and judges the clocks alone (``signoff run --only clocks`` with a
folder of its own).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-21 (max_skew 60 ps)
     - slice-23 (max_skew 35 ps)
   * - port skew at SS (sign-off)
     - 42.0 ps, fails
     - 17.9 ps, passes (clocks 10 of 10)
   * - clock skew (sign-off)
     - 56.0 ps
     - 41.9 ps
   * - setup after the clock tree (flow)
     - +4.2 ps
     - -5.2 ps
   * - setup, hold after the routed repair (flow)
     - -0.3, +10.5 ps
     - -15.7, +14.2 ps, 0 router violations
   * - mean register arrival at SS (view)
     - 328.0 ps
     - 313.7 ps
   * - hold buffers, design area
     - 6,677, 31,917 um2
     - 5,986, 32,009 um2

The bound fixes the port skew but costs 15 ps of setup on the same path as
before, ``upd_valid`` into the enable of a write-data clock gate of the
agent. Why that gate's clock moved earlier was not read from the tree. The
sign-off's slack, the top's layout against this slice and flat timing were
not run. A bound between the two, or the bound with the agent's request
gate enables given more of the 450 ps agent budget, is the next trial.
