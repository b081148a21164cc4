slice-02: placement without cell padding
========================================

The first placed slice (slice-01) padded every cell by one site on each side
during global placement. With the scan flops swapped in, the padded cells
filled 83% of the free area, above the set density of 0.70, and the placer
raised its own target::

    [INFO GPL-0019] Utilization:                    82.799 %
    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8300.

Padding only widens cells during global placement. Detailed placement packs
them again, so it bought no space for the later stages and made the first
placement looser. slice-02 starts from the same power-grid database with
``place(padding)`` at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-01 (padding 1)
     - slice-02 (padding 0)
   * - utilization seen by the placer
     - 82.8%
     - 70.3%
   * - setup WNS after global placement
     - -310.3 ps
     - -105.5 ps
   * - setup WNS after repair and detailed placement
     - +23.0 ps
     - +29.3 ps
   * - buffers added by timing repair
     - 3,489
     - 2,204
   * - routing estimate, worst 1% of the bins
     - 1.36 of the target
     - 1.28 of the target

Padding stays at 0. Whether the channels between the SRAMs route has not been
checked yet, because the slice has not been routed.
