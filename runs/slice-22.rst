slice-22: sign-off of slice-21's layout, port skew fails
========================================================

The slice of run slice-21 (``key_ready`` with its own 375 ps budget), as the
CI command rebuilt it at 8 threads on a clean clone (byte for byte the same
``final.def``), was given the whole sign-off (``signoff run
signoff/fle_slice.toml -j 4`` with a folder of its own, 36 minutes).

::

    FAIL  clocks       9 of 10 items passed, 1802 s
            fail port_skew/func/SS/core_clk: 0.042017 ns (at most 0.037035), u_agent.wdata_a[307]$_DFF_P_/CLK at 0.3739, mean 0.3319; 11 of 1978 port registers over
    SIGNOFF FAIL fle_slice (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice-16 (runs slice-19, slice-20)
     - slice-21 (this run)
   * - setup at SS, hold at FF
     - +9.8, +10.5 ps
     - +2.4, +10.4 ps
   * - port skew at SS
     - 23.9 ps
     - 42.0 ps, 11 of 1,978 port registers over 37.0 ps
   * - clock skew
     - not recorded here
     - 56.0 ps
   * - IR drop
     - 0.512%
     - 0.550%
   * - power
     - 178.71 mW
     - 178.19 mW

Every other check passes, among them slack, electrical, DRC, LVS, routing,
the grid and the bench on the netlists. The late port registers are the
table agent's write-data inputs (``u_agent.wdata_a``), 42 ps after the
mean of the port registers. The new synthesis and placement built the
agent's gated branch differently. The slice's flow has no step that
balances port registers. The top's (``flow/port_balance.tcl``) only delays
output registers that the clock reaches early, and these are late input
registers, which need an earlier leaf of the tree instead. The layout of
runs slice-21 and top-43 is therefore not adopted as it stands. The fixes to
try are a bound on the skew of the agent's gated branch at the tree, or a
step in the slice's final stage that moves late port registers onto an
earlier leaf.
