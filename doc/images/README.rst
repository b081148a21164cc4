Layout pictures
===============

The pictures here are generated: ``make doc-images`` scales the pictures
that ``flow/image.tcl`` draws of both final layouts. Cells and macros are
shown without wires, and fill covers every free site. The top's picture
comes from run top-18 and the slice's from run slice-10.
