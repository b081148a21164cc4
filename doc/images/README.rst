Layout pictures
===============

The pictures here are generated: ``make doc-images`` draws both levels
after detailed placement with ``flow/image.tcl`` and scales them for the
README. The top's picture comes from run top-09 and the slice's from run
slice-04.
