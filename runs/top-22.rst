top-22: top-20 without the slices' clock delay
==============================================

top-21 showed that the two buffers at the slices' clock pins of top-20 did
not help at sign-off: ``key_valid`` still missed by 35.0 ps, and 74 of the
slices' ``key_flow`` and ``key_tag`` inputs missed as well. top-22 is top-20
with the delay buffers taken out again, keeping the locators' own clock
buffers, the scan input buffers and the shift-mode hold repair. It ran in a
separate checkout and was not adopted.

.. list-table::
   :header-rows: 1

   * - stage
     - top-18 setup
     - top-22 setup
     - top-22 hold
   * - placement, ideal clocks
     - +25.4 ps
     - +41.8 ps
     - +26.8 ps
   * - clock tree, after repair
     - -8.0 ps
     - -34.0 ps
     - +15.0 ps
   * - global route, after repair
     - -209.8 ps
     - -248.3 ps
     - +11.6 ps
   * - detailed route, extracted
     - -37.9 ps
     - -26.4 ps
     - +10.4 ps
   * - routed repair (final)
     - -22.2 ps (TNS -83.8 ps)
     - -22.0 ps (TNS -72.8 ps)
     - +10.4 ps

The flow's final stage showed the same picture as top-18, with the slices'
``key_valid`` inputs 1.8 to 22.0 ps short. The sign-off command's slack,
electrical and clock checks (run top-23, ``--only
slack,electrical,clocks``) read it far worse::

    fail setup/func/SS: -0.085084 ns (at least 0), key_valid[5] to u_slice2/key_valid[1]; 69 of 38077 endpoints miss, by 1.649 ns in all
    fail slew/func/SS: 8 pins over; worst u_slice2/scan_out[2] 0.393 ns (at most 0.32), wire75475/A 0.393 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

Its clock checks had not reported after 30 minutes, and the run was stopped.

Over top-18, top-20 and top-22 the sign-off's worst setup slack at the
slices' key inputs was -34.0, -35.0 and -85.1 ps, while the flow's was
-27.8 ps, above zero and -22.0 ps: the two do not follow each other. The sign-off picks
the register at the mean clock arrival with the extracted wires loaded, and
the flow picks it when it reads the constraints, before any parasitics are
loaded. Its reference register then lies up to 130 ps earlier than the
sign-off's (``u_locator.pair_rdata_q[3][25]`` at 557 ps in top-20, against
``u_engine.entry_q[7][109]`` at 689 ps), and repair works against budgets
that the sign-off does not use. That must be mended before the slices'
clock can be placed for the key lanes. With the extraction read first, the
flow's own timing of top-20 gives -39.5 ps at ``key_valid`` and +35.8 ps at
``key_ready``, close to the sign-off's figures.

Slew improved to 8 pins over, against 243 in top-21, and the misses are
different nets, so that part of the difference comes from the placement and
the repair, not from the delay buffers.
