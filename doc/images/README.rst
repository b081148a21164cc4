Layout pictures
===============

The pictures here are generated: ``make doc-images`` scales the pictures
that ``flow/image.tcl`` draws of both final layouts. Cells and macros are
shown without wires, and fill covers every free site. The top's picture
comes from run top-20 and the slice's from run slice-10.

The drop maps (``LEVEL_vdd_drop.png``, ``LEVEL_vss_drop.png``) are drawn by
``make ir-maps`` from the sign-off's static IR analysis at the workload's
peak power, runs slice-12 and top-21, and scaled for this folder. They are
estimates, since the SRAM views are typical only.
