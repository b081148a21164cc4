top-18: registers held at the macro pins, routed to 22 ps
=========================================================

top-18 is top-17b with every signal net of up to 16 pins on a slice's or a
locator's pins weighted 8 in placement (8,652 nets). It ran from the
committed scripts and is the layout that the top's sign-off judged.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement, ideal clocks
     - +25.4 ps
     - +27.5 ps
   * - clock tree, after repair
     - -8.0 ps
     - +15.0 ps
   * - global route, after repair
     - -209.8 ps
     - +5.6 ps
   * - detailed route, extracted
     - -37.9 ps (TNS -288.5 ps)
     - +10.0 ps
   * - routed repair and reroute (final)
     - -22.2 ps (TNS -83.8 ps)
     - +10.2 ps

The first global route ended 4,989 tracks over the adjusted capacity, and
setup repair there reached -43.0 ps on 15 ends. Hold repair then inserted
14,208 buffers, most of them on the slices' answer paths: the registers
beside the slices now lie a few microns from the pins, and they are clocked
about 330 ps after the slices' clock pins. The detailed route left two
violations, and the routed repair kept two of its seven rounds.

The routed repair's last routing left one short on M4 in the channel under
the locators::

    violation type: Short
        srcs: net:net27788 net:net51251
        bbox = (290.8690, 226.9440) - (291.0530, 226.9680) on Layer M4

and the extraction stopped on it (RCX-0577). One more detailed route from the
repaired wires moved the short to the next tracks (net13903 and net29693).
The final stage now destroys the wires of every net that a remaining
violation names and routes them again, which cleared it in one try. The
layout has no router, antenna or wiring fault.

Ten ends miss after the routed repair::

    register              start                    slack  buffer  wire   skew   distance
    u_slice1/key_valid    key_valid                -27.8    15.7    0.6  -438.0   9 um
    u_slice2/key_valid    key_valid                -24.5    15.5    0.6  -434.7   9 um
    u_slice0/key_valid    key_valid                -21.7    15.6    0.6  -431.7   9 um
    u_slice3/key_valid    key_valid                -20.3    15.5    0.6  -430.7   9 um
    u_engine.u_hash.idx   u_engine.u_hash.part_q    -1.9     0.0  206.5   -27.4  52 um
    agent_ptr_q           upd_rsp_ptr_q[0]          -0.8   307.1  228.0   -57.4 399 um

The key_valid pins are 9 um from their ports, behind one buffer. In the
slice, key_valid is captured on the short branch ahead of the root clock gate
(the e0 valid bit and the leaf gates' enables), which is clocked earlier
than the slice's mean, while the top counts its 300 ps from the mean arrival
at its own registers. The slice's own 330 ps budget, met at the slice
(+5.7 ps at sign-off), counts from the slice's mean arrival instead, and
neither budget holds the difference between the two means. Moving the slices' clock pins later by about 30 ps, or
giving key_valid its own slice budget, is the next step and was not run.

The design area is 200,164 um2 (62% of the core). The final stage took 30
minutes, most of it in the routed repair's rounds.
