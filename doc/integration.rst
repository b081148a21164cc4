Irenal-FLE integration notes
============================

Irenal-FLE (``fle_top``) is a hard block with eight key lanes on its south
edge, eight result lanes on its north edge and a configuration stream on its
west edge. It sits between the packet parser, which abuts its south edge, and
the record-fetch stage to the north. The ports and packets are specified in
``doc/interface.rst``, and the design and its budgets in
``doc/specification.rst``.

Outline and pins
----------------

The outline is a rectangle derived from the slices' synthesized area and
the locator row above them. It is fixed at RTL freeze at 792.45 x 415.53 um
(329,287 um2), 1.91 times as wide as it is tall, which is less than the 2.5
to 1 that the specification asks for (see Open items).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``key_valid``, ``key_ready``, ``key_flow`` and ``key_tag`` of lanes
       ``2s`` and ``2s+1`` under slice ``s``, from west to east.
       ``core_clk`` at the centre.
   * - north
     - ``res_valid``, ``res_hit``, ``res_flow_id`` and ``res_tag``, each lane
       above its slice
   * - west
     - ``cfg_in_*``, ``cfg_out_*``, ``core_rst_n`` and ``cfg_rst_n`` in the
       upper part, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in
       the lower part
   * - east
     - none

Signal pins are on M4 and M5. The block routes signals on M1 to M7 and its
power grid on M8 and M9, so its whole outline is blocked on every layer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what you provide
   * - ``core_clk``
     - 1.35 GHz in functional mode, 100 MHz during scan shift
   * - ``cfg_clk``
     - 500 MHz in functional mode, asynchronous to ``core_clk``, 100 MHz
       during scan shift
   * - ``core_rst_n``
     - active low, asserted and released asynchronously, at least 16
       ``core_clk`` cycles long, with ``core_clk`` running
   * - ``cfg_rst_n``
     - active low, asserted and released asynchronously, at least 8
       ``cfg_clk`` cycles long, with ``cfg_clk`` running

Both clocks must run during either reset, because every reset is
synchronized and applied on clock edges, and a reset of one domain also
empties the clock-crossing FIFOs through a handshake in the other. The two resets may be applied alone or together. You
must apply both after scan shift.

Port timing is budgeted from the mean clock arrival at the block's
registers, with a ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on each
output.

.. list-table::
   :header-rows: 1

   * - ports
     - budget left to you
   * - ``key_*`` in, ``key_ready`` out
     - 300 ps
   * - ``res_*`` out
     - 330 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 0.8 ns

Starting the block
------------------

#. Assert both resets for at least their minimum lengths and release them.
#. Wait for ``key_ready`` to rise on all eight lanes. The slices clear their
   tables in 256 cycles after the reset, and ``key_ready`` comes up a few
   cycles later.
#. Send SEED to each slice with seeds of your choosing, then CLEAR each
   slice. The engine clears the locators for 2,048 cycles after the reset.
   Commands sent meanwhile wait in the command FIFO and run afterwards.
#. Insert flows with INSERT. Each command gets one response, in order.
#. Offer keys on the lanes. Each result comes 9 cycles after its key was
   accepted.

Once a slice refuses an insert with GROUP_FULL or COUNTER_FULL, rebuild it:
CLEAR it, give it new seeds, and insert its flows again. To store a full
slice of 2,048 flows, preset the counters first as described in
``doc/specification.rst`` (Capacity).

Configuration protocol
----------------------

Commands enter on ``cfg_in`` as AXI4-Stream packets of 64-bit beats. The
first beat is a header with the opcode, the slice, the flow index and a
16-bit tag. INSERT carries the 320-bit key in five more beats, SEED the five
seeds in three and PRESET a counter word in two. ``cfg_in_tlast`` must mark
the last beat of each packet. Every packet gets exactly one response beat on
``cfg_out``, in packet order, with the opcode, a status and the tag. A
packet with a wrong ``tlast`` or an unknown opcode is answered with an error
status and changes nothing. The formats and every status are given in
``doc/interface.rst`` (Configuration packets, Command semantics).

The engine runs one command at a time. It stops taking commands while the
response FIFO is full, and ``cfg_in_tready`` falls once the command FIFO is
full too, so you can hold ``cfg_out_tready`` low without losing anything.

Hand-off views
--------------

Each level (``fle_slice`` and ``fle_top``) is built by make under
``build/LEVEL/``. None of the views is committed to the repository.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - where make puts it
   * - GDS
     - the routed layout, merged with the standard cells and, at the top,
       the slice's GDS; the ``fakeram`` macros stay empty cells
     - ``build/LEVEL/final.gds`` (target ``LEVEL-gds``)
   * - LEF
     - abstract with pins and routing blockages
     - ``build/LEVEL/views/LEVEL.lef`` (target ``LEVEL-views``)
   * - Liberty
     - timing model, one file per corner: slow (SS, 0.63 V, 100 C), fast
       and typical
     - ``build/LEVEL/views/LEVEL_ss.lib``, ``LEVEL_ff.lib`` and
       ``LEVEL_tt.lib`` (target ``LEVEL-views``)
   * - netlist
     - the routed Verilog netlist with scan, clock tree and repair, without
       taps, fill and decaps
     - ``build/LEVEL/final.v`` (target ``LEVEL-final``)
   * - SPEF
     - extracted parasitics of the routed layout, one extraction for both
       corners
     - ``build/LEVEL/final.spef`` (target ``LEVEL-final``)
   * - SDC
     - one file per mode, with the derates and, at the top, the clock
       crossings
     - committed in ``constraints/`` (``fle_top.func.sdc``,
       ``fle_top.shift.sdc`` and the files they source)

The LEF and Liberty views are written from the final layout with its built
clock tree and extracted parasitics, one corner a session. Run the targets
with ``make -f flow/flow.mk``, as described in ``flow/README.rst``.

Power
-----

The block has one supply pair, VDD and VSS. Feed it from a bump array at
50 um pitch over the whole outline, VDD and VSS alternating in a
checkerboard. The block's M9 straps run under each bump column, and the
sign-off IR check takes every bump as the strap points under its pad. The
static drop within the block is budgeted at 2.4% at peak power (3% at 1.25
times peak). The budget counts from the bumps, so the drop in the package and
the bumps themselves is outside it.

Estimates
---------

The SRAM views of the PDK are typical only. Every figure that rests on them
is an estimate: the SRAM timing margins (timed with a 10% derate), the macro
power (taken as 4 mW per table SRAM and 2 mW per locator at peak) and the IR
drop.

Open items
----------

The block does not meet these targets, and you should plan for them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - state
   * - capacity
     - Under random inserts, a slice refuses its first insert after a median
       of 255 flows (minimum 87, over 200 seed sets in the reference model),
       not 2,048. All 2,048 flows fit only when you rebuild with PRESET.
   * - lookup stalls
     - Each table read by the update engine costs lane ``2s`` of its slice
       one acceptance slot, beyond the one slot per table write cycle that is
       allowed. The sustained testbench run loses 224 such slots over its
       eight lanes, and the lanes take 7.850 keys per cycle instead of 8.
   * - insert time
     - An insert into empty buckets takes 37 core cycles from its last beat
       to the first lookup that sees it. The worst legal insert (16
       residents that all move) takes 133 cycles, against the 64 allowed.
   * - outline
     - The locators stand upright in the north strip, because the router
       could not reach their pins when they were turned. The outline is 1.91
       to 1 instead of about 2.5 to 1.
   * - sign-off
     - The block is not signed off. The top misses setup at the slow corner
       and the static IR limits, and the slice misses its share of the IR
       limit. ``signoff/pending`` lists each miss with its figure, and the
       README's table names the runs.
