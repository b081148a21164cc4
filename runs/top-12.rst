top-12: no access to the slice's side scan pins
===============================================

The first top run through detailed routing, on the views of slice-07. The
slice's 16 scan pins stood on M4 at its west and east edges, and the routed
slice's abstract blocks M4 up to its edges. The detailed router found no
access point on those pins (DRT-0073) and could not connect the top's scan
chains to them.

The fix was in the slice: its scan pins moved to the south edge, within 4 um
of the middle beside the clock pin, where the top's scan wires arrive from the
south strip (slice-10). The other figures of this run were not kept, since the
build folder was lost with the machine that ran it.
