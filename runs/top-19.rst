top-19: first sign-off of the top, on top-18
============================================

top-19 ran the sign-off command whole, with ``--record``, on the layout of
top-18. It had not finished after 80 minutes, when the checks up to
``sdc`` had reported and DRC, LVS, routing, levels, goals and faults had
not. A second start on a rebuilt machine was stopped after 24 minutes,
because the slice had no sign-off result there yet and the top's IR check
ended with an error for it::

    ERROR ir           0 of 1 items passed, 1327 s
            error run: macro.report: there is no file build/signoff/fle_slice/report.json

The top's sign-off therefore runs after the slice's, as ``make signoff``
does.

These items failed::

    fail slew/func/SS: 151 pins over; worst max_length25820/A 0.5483 ns (at most 0.32), _071085_/A 0.5387 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[32]
    fail setup/func/SS: -0.033969 ns (at least 0), key_valid[3] to u_slice1/key_valid[1]; 8 of 38077 endpoints miss, by 0.145 ns in all
    fail hold/shift/SS: -0.070251 ns (at least 0), scan_in[32] to upd_rsp_ptr_q[0][101]$_DFF_P_/SI; 1 of 38087 endpoints miss, by 0.07025 ns in all
    fail drop/VDD: 6.7107 % (at most 2.1), 47 mV at u_slice0 (96.201, 111.603)
    fail slew/func/TT: 64.728 ps (at most 60), u_locator.wdata_q[3][76]$_DFFE_PP_/CLK; 24 of 16024 pins over

Causes, as traced in the layout databases of top-18:

* ``scan_in[32]`` has no port buffer because the functional constraints hold
  every scan input at 0 by case analysis, and the port buffering skips ports
  under case analysis. The other three top chains' inputs only had a buffer
  because setup repair had put one there. With the scan enable held at 0,
  no repair saw the shift path from ``scan_in[32]`` to its first flop, which
  is clocked late beside slice 0.
* The 24 clock pins over the slew limit are on the leaf nets on which the
  locators had been hung after the tree was built. The macros' clock pins
  added their load to those leaves, and nothing resized the leaf buffers.
* ``key_valid`` is captured in the slice on its early branch ahead of the
  root gate, while the top counts its 300 ps from the mean arrival at its own
  registers. The flow's timing of top-18 at the slices' pins gave these worst
  slacks (slow corner, extracted)::

      pin          direction  setup      hold
      key_valid    in         -27.8 ps   +118.3 ps
      key_tag      in          +7.9 ps    +56.3 ps
      key_flow     in         +24.9 ps    +78.8 ps
      key_ready    out        +37.2 ps   +147.7 ps
      upd_rsp_ptr  out       +188.8 ps    +45.5 ps

  A later slice clock helps every slice input's setup and costs every slice
  output's. ``key_ready`` bounds the shift at about 37 ps, and the sum of the
  two handshake margins is only about 9 ps in the flow.

The fixes went into top-20. The drop at the slices' pins and the slew misses
stayed open.
