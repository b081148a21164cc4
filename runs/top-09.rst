top-09: test ports held in functional timing
=============================================

Run top-08 placed the top with ``scan_en``, ``test_mode`` and the scan
ports timed at the 741 ps functional period, as the slice flow does. At the
top that cannot close. ``scan_en`` reaches every register of the die and the
scan pins of ``u_slice3`` lie about 766 um from the west-edge test ports, so
120 of the 126 failing path groups had a test port at one end, and repair
gave up before the functional paths were done::

    worst slack max -453.6
    tns max -156063.5

The functional mode of the sign-off holds ``scan_en`` and ``test_mode`` at 0,
and the shift mode times the chains at 10 ns. The top's functional SDC now
holds the scan inputs at 0 as well and cuts the paths to the scan outputs,
because the slices' timing views cannot see the case analysis behind their
own scan pins. The top's layout settings read the constraints with the test
ports held (``place(free_test_ports) 0``). The reset inputs also gained a
zero input delay on their own clock, so that ``check_setup`` no longer lists
them and their synchronizers' first stages as unconstrained; their
``set_max_delay`` bound is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - check_setup lines
   * - top-08
     - -453.6
     - -156,063.5
     - 26.2
     - 6
   * - top-09
     - 31.6
     - 0
     - 24.8
     - 0

The worst path of top-09 runs from the command FIFO's slots to the engine's
command register across the crossing's read side. Both levels' placed
netlists were then proved equal to their RTL.

Not checked here: the shift mode, the fast corner and hold with a built
clock tree. The top's own supply drop estimate of run top-07 (3.62% against
2.1%) is still open.
