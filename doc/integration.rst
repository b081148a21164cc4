Irenal-FLE integration notes
============================

Irenal-FLE (``fle_top``) is a hard block that looks up flow keys on eight
lanes and answers each with a flow ID nine cycles later. It sits between the
packet parser, which abuts its south edge and drives the key lanes, and the
record-fetch stage to the north, which takes the results. The configuration
stream, the resets and the test ports enter on the west edge, and the east
edge has no pins. The ports, packets and their behaviour are given in the
Irenal-FLE interface (``doc/interface.rst``), and the design, its floorplan
and its budgets in the Irenal-FLE specification (``doc/specification.rst``).

Unless a figure names another run, the figures on this page are read from
the release layout, which is the top of run top-31 with the engineering
change of run top-38 and the slice of run slice-16. Pins, macros and the die
are fixed at the floorplan, so the later stages and the engineering change
leave them as they are.

Outline
-------

The block is a rectangle of 853.038 x 399.87 um (341,104 um2) with its
origin at the south-west corner, 2.13 times as wide as it is tall. The
specification (Floorplan) derives it from the slice and the locators.

The four slices (``u_slice0`` to ``u_slice3``, 203.31 x 193.86 um each)
stand in a row along the south edge, with their lower-left corners at
x = 2.160, 217.296, 432.432 and 647.568 um and y = 8.658 um. That is a
pitch of 215.136 um with channels of 11.826 um between them. The eight
locators (``fakeram7_2048x39``, 20.33 x 166.6 um) stand upright at
y = 226.56 um in the north strip, two over each slice, and the update engine
lies between the two middle ones.

The block routes signals on M1 to M7 and has power straps on M5 to M9, with
M8 and M9 carrying power only. Treat the whole outline as blocked on every
layer up to M9. The supply reaches the block only through the bumps on its
M9 straps (see Power).

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on M5 along the south and
north edges and on M4 along the west edge. Each key pin stands directly over
the slice pin that it feeds, so lane ``n`` occupies the west half of slice
``n/2`` for even ``n`` and the east half for odd ``n``. The result pins are
driven by the top's result registers and start at the middle of their
lane's half. Bits are numbered per lane as in the interface (Conventions),
so lane ``n`` holds ``key_flow[320n+319:320n]``, ``key_tag[16n+15:16n]``,
``res_flow_id[13n+12:13n]`` and ``res_tag[16n+15:16n]``.

The tables give the centre of the first and last pin of each group. They
were written by ``scripts/pin_map.py`` from the final DEF of the release
layout (``python3 scripts/pin_map.py build/fle_top/final.def``), and its
floorplan and global route DEFs give the same tables. The release layout
has the same pins as the layout of run top-26. The top has no supply pins on
its edges, so the script lists none.

.. list-table:: Lanes on the south edge, M5, x in um
   :header-rows: 1

   * - lane
     - ``key_valid``
     - ``key_ready``
     - ``key_flow``
     - ``key_tag``
   * - 0
     - 92.028
     - 92.124
     - 5.244 to 99.804
     - 48.444 to 51.420
   * - 1
     - 115.740
     - 116.604
     - 115.836 to 200.892
     - 154.236 to 157.308
   * - 2
     - 307.164
     - 307.260
     - 220.380 to 314.940
     - 263.580 to 266.556
   * - 3
     - 330.876
     - 331.740
     - 330.972 to 416.028
     - 369.372 to 372.444
   * - 4
     - 522.300
     - 522.396
     - 435.516 to 530.076
     - 478.716 to 481.692
   * - 5
     - 546.012
     - 546.876
     - 546.108 to 631.164
     - 584.508 to 587.580
   * - 6
     - 737.436
     - 737.532
     - 650.652 to 745.212
     - 693.852 to 696.828
   * - 7
     - 761.148
     - 762.012
     - 761.244 to 846.300
     - 799.644 to 802.716

.. list-table:: Lanes on the north edge, M5, x in um
   :header-rows: 1

   * - lane
     - ``res_valid``
     - ``res_hit``
     - ``res_flow_id``
     - ``res_tag``
   * - 0
     - 67.404
     - 59.244
     - 53.004 to 58.764
     - 59.724 to 66.924
   * - 1
     - 169.020
     - 160.860
     - 154.620 to 160.380
     - 161.340 to 168.540
   * - 2
     - 282.540
     - 274.380
     - 268.140 to 273.900
     - 274.860 to 282.060
   * - 3
     - 384.156
     - 375.996
     - 369.756 to 375.516
     - 376.476 to 383.676
   * - 4
     - 497.676
     - 489.516
     - 483.276 to 489.036
     - 489.996 to 497.196
   * - 5
     - 599.292
     - 591.132
     - 584.892 to 590.652
     - 591.612 to 598.812
   * - 6
     - 712.812
     - 704.652
     - 698.412 to 704.172
     - 705.132 to 712.332
   * - 7
     - 814.428
     - 806.268
     - 800.028 to 805.788
     - 806.748 to 813.948

.. list-table:: Other signal pins, x on the south and north edges and y on the west and east edges, in um
   :header-rows: 1

   * - edge
     - port
     - layer
     - pins
     - from
     - to
   * - south
     - ``core_clk``
     - M5
     - 1
     - 426.540
     - 426.540
   * - west
     - ``scan_in[35:0]``
     - M4
     - 36
     - 4.044
     - 10.188
   * - west
     - ``test_mode``
     - M4
     - 1
     - 5.580
     - 5.580
   * - west
     - ``scan_out[35:0]``
     - M4
     - 36
     - 5.676
     - 202.476
   * - west
     - ``scan_en``
     - M4
     - 1
     - 202.092
     - 202.092
   * - west
     - ``core_rst_n``
     - M4
     - 1
     - 210.732
     - 210.732
   * - west
     - ``cfg_in_tdata[63:0]``
     - M4
     - 64
     - 226.188
     - 285.132
   * - west
     - ``cfg_out_tdata[63:0]``
     - M4
     - 64
     - 240.300
     - 268.140
   * - west
     - ``cfg_rst_n``
     - M4
     - 1
     - 255.276
     - 255.276
   * - west
     - ``cfg_in_tready``
     - M4
     - 1
     - 255.468
     - 255.468
   * - west
     - ``cfg_in_tvalid``
     - M4
     - 1
     - 255.564
     - 255.564
   * - west
     - ``cfg_out_tready``
     - M4
     - 1
     - 255.660
     - 255.660
   * - west
     - ``cfg_in_tlast``
     - M4
     - 1
     - 255.756
     - 255.756
   * - west
     - ``cfg_out_tvalid``
     - M4
     - 1
     - 255.852
     - 255.852
   * - west
     - ``cfg_out_tlast``
     - M4
     - 1
     - 255.948
     - 255.948
   * - west
     - ``cfg_clk``
     - M4
     - 1
     - 285.228
     - 285.228

``core_clk`` enters at the centre of the south edge, between lanes 3 and 4.
The configuration pins lie in the upper part of the west edge, above the
slices, and the test pins in its lower part, beside slice 0.

Slice pins
~~~~~~~~~~

You need the slice's pins only if you time the design flat or place the
slice yourself. Its coordinates count from the slice's own origin. The
tables were written by the same script from the final DEF of the layout of
run slice-16 (``python3 scripts/pin_map.py build/fle_slice/final.def``).

.. list-table:: Lanes on the south edge, M5, x in um
   :header-rows: 1

   * - lane
     - ``key_valid``
     - ``key_ready``
     - ``key_flow``
     - ``key_tag``
   * - 0
     - 89.868
     - 89.964
     - 3.084 to 97.644
     - 46.284 to 49.260
   * - 1
     - 113.580
     - 114.444
     - 113.676 to 198.732
     - 152.076 to 155.148

.. list-table:: Lanes on the north edge, M5, x in um
   :header-rows: 1

   * - lane
     - ``res_valid``
     - ``res_hit``
     - ``res_flow_id``
     - ``res_tag``
   * - 0
     - 24.396
     - 22.092
     - 21.708 to 23.724
     - 21.900 to 24.300
   * - 1
     - 181.644
     - 180.972
     - 179.820 to 180.876
     - 178.956 to 181.548

.. list-table:: Other signal pins, x on the south and north edges and y on the west and east edges, in um
   :header-rows: 1

   * - edge
     - port
     - layer
     - pins
     - from
     - to
   * - south
     - ``scan_in[7:0]``
     - M5
     - 8
     - 97.740
     - 98.412
   * - south
     - ``core_clk``
     - M5
     - 1
     - 102.060
     - 102.060
   * - south
     - ``scan_en``
     - M5
     - 1
     - 102.444
     - 102.444
   * - south
     - ``test_mode``
     - M5
     - 1
     - 104.076
     - 104.076
   * - south
     - ``scan_out[7:0]``
     - M5
     - 8
     - 104.940
     - 105.612
   * - north
     - ``upd_rsp_counter[15:0]``
     - M5
     - 16
     - 25.452
     - 106.764
   * - north
     - ``upd_rsp_ptr[463:0]``
     - M5
     - 464
     - 25.836
     - 95.436
   * - north
     - ``upd_rsp_fail[15:0]``
     - M5
     - 16
     - 46.668
     - 177.324
   * - north
     - ``upd_wdata[511:0]``
     - M5
     - 512
     - 48.876
     - 160.812
   * - north
     - ``upd_offset[19:0]``
     - M5
     - 20
     - 54.444
     - 129.612
   * - north
     - ``seed_value[159:0]``
     - M5
     - 160
     - 67.692
     - 156.588
   * - north
     - ``upd_addr[31:0]``
     - M5
     - 32
     - 97.644
     - 154.860
   * - north
     - ``core_srst_n``
     - M5
     - 1
     - 102.636
     - 102.636
   * - north
     - ``upd_valid``
     - M5
     - 1
     - 124.524
     - 124.524
   * - north
     - ``upd_ready``
     - M5
     - 1
     - 124.620
     - 124.620
   * - north
     - ``upd_rsp_valid``
     - M5
     - 1
     - 125.484
     - 125.484
   * - north
     - ``upd_op[2:0]``
     - M5
     - 3
     - 126.540
     - 126.732
   * - north
     - ``upd_mask[3:0]``
     - M5
     - 4
     - 127.212
     - 129.036

.. list-table:: Supply pins, in um
   :header-rows: 1

   * - net
     - layer
     - stripes
     - count
     - width
     - pitch
     - centres
     - extent
   * - ``VDD``
     - M6
     - horizontal
     - 35
     - 0.288
     - 5.400
     - 3.057 to 186.657
     - 2.160 to 201.150
   * - ``VSS``
     - M6
     - horizontal
     - 36
     - 0.288
     - 5.400
     - 2.673 to 191.673
     - 2.160 to 201.150

The slice's supply pins are its M6 straps, which run the width of the slice.
The top reaches them from M7 straps at 5.4 um (see Power).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - port
     - enters
     - functional mode
     - scan shift
   * - ``core_clk``
     - south edge, M5, x = 426.540 um
     - 1.35 GHz (740.7 ps)
     - 100 MHz
   * - ``cfg_clk``
     - west edge, M4, y = 285.228 um
     - 500 MHz (2.0 ns), asynchronous to ``core_clk``
     - 100 MHz

Every port budget counts from the mean clock arrival at the top's own
registers, not from the clock pin. The block's timing assumes that the
registers of the parser, the record-fetch stage and the configuration host
see each edge at that mean. You must therefore deliver each clock to the
block's pin earlier than to those registers, by the block's mean insertion
delay. The top does the same for each slice, whose clock pin gets its edge
322.1 ps (the slice's own mean, slice-16) before the top's mean.

The table gives the mean arrival at the top's own registers after the pin,
measured by ``make flat-timing`` on the release build (top-38's layout, run
top-39) with the sign-off's extraction. The global route's own estimate had
put the ``core_clk`` mean at 647.3 ps (top-31's global route stage).

.. list-table:: Mean clock arrival at the top's registers, top-38, in ps
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - ``core_clk``
     - 588.9
     - 364.7
   * - ``cfg_clk``
     - 324.3
     - 207.7

Port budgets
------------

Each budget is the external delay that the block leaves to you. An input
budget is the time from the mean clock edge to the data at the pin, and an
output budget the time from the pin to your capturing register, setup
included. The block assumes that a ``BUFx2_ASAP7_75t_L`` drives each input,
the clock ports included, and that each output drives 4 fF. Every budget has
a minimum of 0 ps, so you must meet hold on your side as if your register
and the block's shared the mean edge.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 32

   * - ports
     - clock
     - input
     - output
     - neighbour
   * - ``key_valid``, ``key_flow``, ``key_tag``
     - ``core_clk``
     - 300 ps
     -
     - packet parser
   * - ``key_ready``
     - ``core_clk``
     -
     - 300 ps
     - packet parser
   * - ``res_valid``, ``res_hit``, ``res_flow_id``, ``res_tag``
     - ``core_clk``
     -
     - 330 ps
     - record-fetch stage
   * - ``cfg_in_tdata``, ``cfg_in_tvalid``, ``cfg_in_tlast``,
       ``cfg_out_tready``
     - ``cfg_clk``
     - 0.8 ns
     -
     - configuration host
   * - ``cfg_in_tready``, ``cfg_out_tdata``, ``cfg_out_tvalid``,
       ``cfg_out_tlast``
     - ``cfg_clk``
     -
     - 0.8 ns
     - configuration host
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 200 ps
     - 200 ps
     - tester
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``cfg_clk``
     - 200 ps
     - 200 ps
     - tester
   * - ``scan_en``, ``test_mode``
     -
     - static
     -
     - tester, 0 in functional mode

The clock uncertainty is 22 ps on ``core_clk`` and 60 ps on ``cfg_clk`` for
setup and 8 ps for hold, with 5% on-chip variation on cells and nets. Within
the block, a key therefore has 740.7 - 22 - 300 = 418.7 ps from its pin to
the slice's first register, setup included. ``key_ready`` and
``cfg_in_tready`` are register outputs that depend on no input of the cycle.

The handshake of the key lanes leaves the slices almost no margin at these
budgets, and the top does not meet setup at them yet (see Open items). The
block cannot give up any part of its share.

Resets
------

Both reset ports are active low, asserted and released asynchronously, and
synchronized inside the block. The block bounds each reset path to one
period of its own clock, so you need not time them against either clock.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - port
     - minimum length
     - condition
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (11.85 ns)
     - both clocks running
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ns)
     - both clocks running

Both clocks must run during either reset, because every register takes its
reset on a clock edge and a reset of one domain also empties the
clock-crossing FIFOs through a handshake with the other. You may apply the
two resets alone, together or overlapping. After scan shift you must apply
both. A configuration reset alone leaves the lanes, tables, locators and
seeds untouched.

Starting the block
------------------

#. Start both clocks and hold ``scan_en`` and ``test_mode`` at 0.
#. Assert both resets for at least their minimum lengths and release them.
#. ``key_ready`` of every lane rises at ``core_clk`` edge 263 after the
   release of ``core_rst_n``, once each slice has cleared its tables. Keys
   are accepted from then on, and every key misses until the first insert.
#. The engine clears the locators and takes its first command at
   ``core_clk`` edge 2,062 after the release. Commands that you send earlier
   wait in the four-entry command FIFO, and ``cfg_in_tready`` falls when it
   is full.
#. Send SEED to each slice with seeds of your choosing. The tables and
   locators are already empty after a core reset, so no CLEAR is needed
   before the first inserts.
#. Insert flows with INSERT. Each command gets one response, in order.
#. Offer keys on the lanes. Each result comes 9 cycles after its key was
   accepted.

A slice filled by plain inserts refuses its first insert with GROUP_FULL
long before it holds 2,048 flows (specification, Capacity). To store a full
slice, rebuild it with PRESET as below. Once a slice refuses an insert, you
must rebuild it too.

Rebuilding a slice with PRESET
------------------------------

PRESET writes one counter word of a slice, so that the control plane can set
the starting counters of a cleared slice and make every flow land in a
bucket of its own choosing. The rebuild uses the slice's lookup function,
which you compute off line from the interface (Lookup function). For slice
``s``:

#. Send SEED (opcode 0x04) with five new seeds, and CLEAR (opcode 0x03).
   SEED leaves the tables alone and CLEAR leaves the seeds alone, so the
   order does not matter. During the CLEAR both lanes of the slice are not
   ready for 260 cycles, and commands to the other slices wait until its
   response.
#. Hash every flow of the slice with the new seeds, giving its bucket
   ``idx[b]`` in each bank ``b``.
#. Choose one bucket for each flow. It must be a bucket that no other flow of
   the slice hashes to in that bank, in a counter word (``idx[b][12:5]``)
   that holds fewer than four chosen buckets. Count each flow's private
   buckets (those that no other flow of the slice hashes to in that bank)
   once, before any choice, and take the flows with the fewest first. Among
   a flow's choices take the least loaded word. A flow with no such bucket
   takes the bucket with the fewest other flows, in a word with room.
#. Set every counter of the slice's four banks. A bank holds 256 words of
   32 counters, with the counter at offset ``k`` in bits ``[4k+3:4k]``. Set
   a chosen bucket to 0, or to 2 if other flows hash to it as well, and
   every other bucket to 8.
#. Send PRESET (opcode 0x08) for each of the 1,024 words. The header carries
   the slice in bits 9:8, the bank in bits 11:10 and the word address in bits
   23:16. Beat 1 holds word bits 63:0 and beat 2, with ``cfg_in_tlast`` at
   1, bits 127:64. Each PRESET costs both lanes of the slice one acceptance.
#. INSERT every flow, in any order. Each insert raises its chosen counter to
   1 or 3 and the others to 9 or more, so it lands in its chosen bank and no
   resident moves. Every response should be OK with 0 movers and the chosen
   bank in bits 41:40.

A bucket that is not chosen starts at 8, so at most seven flows can hash to
it. An eighth finds the counter at 15 and is refused with COUNTER_FULL, and
you must then rebuild under new seeds. Do not PRESET a slice whose stored
flows you still look up, because a changed counter can make a stored flow
miss and nothing checks it. The model's ``preset`` test rebuilt a slice in
this way under 20 seed sets with all 2,048 flows stored and found, and the
testbench run ``+test=seed_clear`` rebuilds slice 1 on the RTL with every
insert answered OK and every flow found on both lanes.

Configuration protocol
----------------------

Commands enter on ``cfg_in`` as AXI4-Stream packets of 64-bit beats. The
first beat is a header with the opcode, the slice, the flow index and a
16-bit tag. INSERT carries the 320-bit key in five more beats, SEED the five
seeds in three and PRESET a counter word in two. ``cfg_in_tlast`` must mark
the last beat of each packet. Every packet gets exactly one response beat on
``cfg_out``, in packet order, with the opcode, a status and the tag. A
packet with a wrong ``tlast`` or an unknown opcode is answered with an error
status and changes nothing. The formats and every status are given in the
interface (Configuration packets, Responses, Command semantics).

The engine runs one command at a time. It stops taking commands while the
response FIFO is full, and ``cfg_in_tready`` falls once the command FIFO is
full too, so you can hold ``cfg_out_tready`` low without losing anything.

Hand-off views
--------------

``make handoff`` writes the views that you take for each level, ``fle_slice``
and ``fle_top``, into ``build/handoff/LEVEL/`` and checks them. It reads the
final databases of ``make flow`` and depends on the flow's final outputs, so
it runs nothing of the flow when the layout is up to date. None of the views
is committed. Run ``make LEVEL-handoff`` for one level.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - view
     - file
     - contents
   * - GDS
     - ``LEVEL.gds``
     - the routed layout merged with the standard cells' layouts and, at the
       top, the slice's GDS. The kit has no layout for the SRAM macros
       (``fakeram_256x128`` in the slice, ``fakeram7_2048x39`` at the top),
       so they stay empty cells under their own names, and you must place
       the memories' layouts in them
   * - LEF
     - ``LEVEL.lef``
     - abstract with the signal pins on M4 and M5, the supply pins and
       obstructions over the whole outline on every layer that the block
       occupies
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C), TT and FF,
       written from the final layout with its parasitics and built clock
       tree, one corner a session and without the port drivers. The early
       clock-to-output times stand in the groups that have an ``sdf_cond``
   * - clock insertion
     - ``LEVEL_ss_insertion.tcl`` and the same for ``tt`` and ``ff``
     - the mean clock arrival at the block's registers, for ``core_clk`` and
       at the top also ``cfg_clk``
   * - netlist
     - ``LEVEL.v``
     - the routed netlist with scan, clock tree and repair, without taps,
       fill and decaps
   * - SPEF
     - ``LEVEL.spef``
     - the extracted parasitics of the routed layout
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, resolved on the final layout (below)

The slice's LEF, Liberty and insertion files are those that ``make flow``
wrote into ``build/fle_slice/views/``, which the top was laid out against.
The top's are written by ``flow/handoff_views.tcl`` in the same way as the
slice's, the slow session last because it also writes the abstract.

The platform's extraction has one set of rules (``rcx_patterns.rules`` of
the ASAP7 platform, with a single density model), so there is one SPEF and
no RC corner. Use it at every corner.

The SDC of a mode is ``constraints/LEVEL.MODE.sdc`` with every file that it
sources (``fle_derate.sdc``, ``LEVEL.ports.sdc`` and, at the top,
``fle_top.crossings.sdc``). The router reads it on the final layout with its
parasitics at SS and writes it out again. The files in ``constraints/`` find
the register nearest the mean clock arrival through a procedure of the
sign-off command and count each port budget from it. In the written file
that register stands as a ``-reference_pin`` of the netlist, so the file
reads without the sign-off command. Scan enable and test mode are held as
the mode holds them, and the ports carry the driver and load of the budgets.
The reference register belongs to this layout, so you must take the SDC
again with every new layout.

If your build folder holds copies of a finished run's final files
(``9_final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
and the slice's ``views/``) but not the stage databases, run ``make handoff
HANDOFF_PREBUILT=1``. The hand-off then takes those files as they stand and
asks none of the flow's rules, which would otherwise start the layout again
from synthesis.

Checks
~~~~~~

``make handoff`` runs these checks on every level and stops at the first
that fails. Each was seen to fail on the broken small cases in
``tests/cases/handoff/``, which ``make handoff-test`` runs and CI runs too.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - check
     - reads
     - passes when
   * - abstract (``scripts/handoff/check_abstract.py``)
     - ``LEVEL.lef``, ``final.def``, ``LEVEL.v``, ``LEVEL.gds``
     - Every port of the netlist has a pin of the same direction in the DEF
       and in the LEF. Every pin shape of the DEF lies within a LEF shape of
       the same pin on the same layer, and every LEF pin shape lies inside
       the outline, as do the supply pins that the DEF has as special nets
       only (the top's, fed at bumps). The LEF's size equals the DEF's die
       to 1 nm. The GDS has one top cell of the level's name within the die,
       and no empty cell but the SRAM macros
   * - budgets (``scripts/handoff/check_budgets.py``)
     - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL.func.sdc``, the insertion
       files
     - every port with a budget in the functional mode has its arcs in the
       view and meets its budget: setup and hold of every input and the late
       and early clock-to-output of every output at SS, and hold again at FF.
       Every pin's figure is written to ``checks/budgets.tsv`` and
       ``checks/budgets_ff.tsv``
   * - read-back (``scripts/handoff/read_back.sh``)
     - ``LEVEL.v``, ``LEVEL.spef`` and each SDC in OpenSTA, with the cells'
       and macros' SS views (at the top, the slice's view)
     - the netlist links, every driver that has a load has parasitics, and
       the timer reads the SDC without a warning or an error
   * - equivalence (``make equivalence``)
     - the final netlists and the RTL
     - the netlist is proved equal to the RTL, as described in
       ``tools/README.rst`` (Equivalence). ``make handoff`` does not run it

The budget check evaluates each table of the view where the SDC puts the
pin. The clock and data transitions are those that the driving cell gives
into the pin's capacitance, an output's load is the 4 fF of the SDC and the
pin's own capacitance, and the driving cell's delay counts as the timer
counts it, loaded less unloaded. With T the period, U the uncertainty of the
check, M the mean arrival of the insertion file and B the budget, a figure
passes when:

.. list-table::
   :header-rows: 1

   * - figure of the view
     - passes when
   * - setup of an input, S
     - S <= T - U - M - B
   * - hold of an input, H
     - H <= M + B - U
   * - late clock-to-output, C
     - C <= T + M - B - U
   * - early clock-to-output, C
     - C >= M - B + U

Each bound also holds the driving cells' delays at the pin and at the clock
port, which the table leaves out. Ports that the mode holds by case analysis,
cuts by a false path or bounds with a path delay of their own (the top's
resets) are listed as not checked.

Figures
~~~~~~~

The figures below come from run handoff-03 (``runs/handoff-03.rst``) on the
release build. The slice's layout is that of slice-16 in this run as in run
handoff-01, and both runs give it the same figures. Each row gives the worst
pin of a group of ports, and ``checks/budgets.tsv`` has every pin. Setup and
clock-to-output are read from the SS view, hold from the SS and FF views.
Every figure is in ps.

.. list-table:: ``fle_slice``, mean register arrival 322.1 ps (SS) and 195.6 ps (FF)
   :header-rows: 1
   :widths: 22 20 20 10 10 10

   * - ports (budget)
     - figure
     - worst pin
     - view
     - allowed
     - slack
   * - ``key_*`` in (330)
     - setup, SS
     - ``key_valid[0]``
     - -13.5
     - 68.4
     - 81.8
   * - ``key_*`` in
     - hold, SS
     - ``key_tag[30]``
     - 252.8
     - 312.5
     - 59.7
   * - ``key_*`` in
     - hold, FF
     - ``key_flow[457]``
     - 159.6
     - 186.6
     - 27.0
   * - ``key_ready`` (330)
     - late clock-to-output
     - ``key_ready[1]``
     - 636.1
     - 706.5
     - 70.4
   * - ``key_ready``
     - early clock-to-output
     - ``key_ready[1]``
     - 614.4
     - 325.8
     - 288.6
   * - ``res_*`` (450)
     - late clock-to-output
     - ``res_flow_id[7]``
     - 547.1
     - 586.5
     - 39.4
   * - ``res_*``
     - early clock-to-output
     - ``res_valid[1]``
     - 444.4
     - 325.8
     - 118.6
   * - ``upd_*``, ``seed_value``, ``core_srst_n`` in (450)
     - setup, SS
     - ``upd_wdata[390]``
     - -93.3
     - -51.5
     - 41.8
   * - same
     - hold, SS
     - ``upd_valid``
     - 262.8
     - 314.1
     - 51.3
   * - same
     - hold, FF
     - ``upd_wdata[410]``
     - 167.3
     - 191.2
     - 23.9
   * - ``upd_*`` out (450)
     - late clock-to-output
     - ``upd_rsp_ptr[173]``
     - 544.3
     - 586.5
     - 42.2
   * - ``upd_*`` out
     - early clock-to-output
     - ``upd_rsp_ptr[353]``
     - 433.9
     - 325.8
     - 108.1
   * - ``scan_in`` (300)
     - setup, SS
     - ``scan_in[7]``
     - 0.6
     - 92.6
     - 92.0
   * - ``scan_in``
     - hold, FF
     - ``scan_in[0]``
     - 156.4
     - 188.5
     - 32.1
   * - ``scan_out`` (300)
     - late clock-to-output
     - ``scan_out[7]``
     - 687.8
     - 736.5
     - 48.7

``scan_en`` and ``test_mode`` are held at 0 in the functional mode and are
not checked. The slice's views were written with its test ports free, as
layout leaves them, so they hold the scan arcs above.

The top's figures come from its last stage, ``9_eco``, which is the routed
layout of top-31 with the engineering change of top-38. Where two pins tie
to 0.1 ps, the row names the one in the run's record.

.. list-table:: ``fle_top``, mean register arrival of ``core_clk`` 580.7 ps (SS) and 358.2 ps (FF), of ``cfg_clk`` 320.8 ps and 204.5 ps
   :header-rows: 1
   :widths: 22 20 20 10 10 10

   * - ports (budget)
     - figure
     - worst pin
     - view
     - allowed
     - slack
   * - ``key_*`` in (300)
     - setup, SS
     - ``key_valid[6]``
     - -243.2
     - -158.9
     - 84.3
   * - same
     - hold, SS
     - ``key_flow[761]``
     - 506.7
     - 569.1
     - 62.3
   * - same
     - hold, FF
     - ``key_flow[1116]``
     - 312.9
     - 348.0
     - 35.1
   * - ``key_ready`` (300)
     - late clock-to-output
     - ``key_ready[1]``
     - 926.3
     - 992.9
     - 66.6
   * - same
     - early clock-to-output
     - ``key_ready[7]``
     - 891.2
     - 582.2
     - 309.0
   * - ``res_*`` (330)
     - late clock-to-output
     - ``res_tag[114]``
     - 879.7
     - 962.9
     - 83.2
   * - same
     - early clock-to-output
     - ``res_flow_id[13]``
     - 745.5
     - 582.2
     - 163.3
   * - ``cfg_in_*`` and ``cfg_out_tready`` in (800)
     - setup, SS
     - ``cfg_in_tdata[3]``
     - 595.4
     - 814.7
     - 219.3
   * - same
     - hold, SS
     - ``cfg_out_tready``
     - 201.3
     - 336.5
     - 135.1
   * - same
     - hold, FF
     - ``cfg_out_tready``
     - 127.3
     - 207.5
     - 80.2
   * - ``cfg_out_*`` and ``cfg_in_tready`` out (800)
     - late clock-to-output
     - ``cfg_out_tdata[47]``
     - 1168.0
     - 1456.8
     - 288.8
   * - same
     - early clock-to-output
     - ``cfg_out_tdata[31]``
     - 633.8
     - 324.8
     - 308.9


At the top, the key inputs run straight to the slices' registers, so their
figures hold the slice's view inside the top's. These ports are not checked:

- ``scan_en``, ``test_mode`` and ``scan_in``, held at 0 in the functional
  mode, and ``scan_out``, which that mode cuts
- the resets, bounded by their own path delays
- the flow-ID bits that are 0 for a lane's slice, tied in the view

Where the view gives an output without arcs as the same signal as another
(``res_hit`` of lanes 2 to 7, ``cfg_out_tvalid``), the check reads the
other's arcs.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The views model the functional mode alone. Shift mode is given by its SDC,
  which is only read back.
- The TT view is written but not held against any budget.
- The LEF's obstructions are not compared with the layout, and neither
  LEF carries antenna data.
- The GDS is read for its top cell, extent and empty cells only. Its DRC and
  LVS are the sign-off's.
- The SPEF is one extraction for every corner, as the kit allows.
- The read-back prints what the timer's ``check_setup`` finds but does not
  fail on it. In shift mode it finds 18,458 unconstrained endpoints in the
  slice and 23,019 at the top (run handoff-03), among them the top's
  ``scan_out[32]`` to ``scan_out[34]``, which were not looked into.
- The top's views were written by the router with a warning that path
  exceptions with ``-to`` or ``-through`` are left out, so the false path to
  ``scan_out`` is not in the model and its arcs are there. The check skips
  those ports, as the SDC cuts them.
- The budget figures are read at the clock transition of the SDC's driving
  cell, which is sharper than a clock tree's. In the slice's SS view, a
  clock transition of 40 ps instead of 0 ps raises the hold of an input by
  about 12 ps.

Views against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

In run handoff-01 the slice's SS view was also compared with a reading of
its hand-off netlist, SPEF and functional SDC in OpenSTA. The view's setup
and hold arcs carry the SDC's derates. At ``key_flow[227]``, for example,
the view gives a setup of -69.7 ps and the netlist -68.2 ps. The view's
clock-to-output arcs are nominal. The netlist gives ``key_ready[1]`` a late
arrival of 667 ps from the clock port, 1.05 times the view's 636.1 ps, and
an early one 0.95 times the view's. The netlist reading also counts every
budget from the reference register's own arrival (307.2 ps early, 352.5 ps
late) and not from the mean arrival. The two effects cancel at the late
outputs and add up at the inputs.

.. list-table:: slack in ps, slice at SS
   :header-rows: 1

   * - pin
     - figure
     - budget check on the view
     - netlist in OpenSTA
   * - ``key_flow[227]``
     - setup
     - 138.2
     - 106.4
   * - ``key_valid[0]``
     - setup
     - 81.8
     - 50.1
   * - ``upd_wdata[390]``
     - setup
     - 41.8
     - 10.0
   * - ``key_flow[227]``
     - hold
     - 128.7
     - 112.6
   * - ``key_valid[0]``
     - hold
     - 90.4
     - 74.4
   * - ``key_ready[1]``
     - late clock-to-output
     - 70.4
     - 69.4
   * - ``res_flow_id[7]``
     - late clock-to-output
     - 39.4
     - 42.0
   * - ``key_ready[1]``
     - early clock-to-output
     - 288.6
     - 271.5
   * - ``res_flow_id[7]``
     - early clock-to-output
     - 186.0
     - 173.9

Read the view's input figures as about 30 ps (setup) and 16 ps (hold) more
generous than the netlist's, and the early clock-to-output as 12 to 17 ps
more generous. If your timer derates the block's arcs by the SDC's
``set_timing_derate``, it derates the clock-to-output arcs as the netlist
does, while the setup and hold arcs, which are checks, are left as they are.
Time the two levels flat (``make flat-timing``) before you rely on a margin
of that size.

Power
-----

The block has one supply pair, VDD and VSS. Feed it from a bump array over
the whole outline, VDD and VSS alternating in a checkerboard. The top's
sign-off takes the bumps from ``signoff/fle_top.bumps.toml``, which
``flow/fle_top/write_bumps.tcl`` writes from the final layout. It lists
five points along each M9 strap of the bump's own net under each pad, 1,020
points for each net.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bumps
     - value
   * - pitch
     - 50 um in both directions
   * - array
     - 17 columns by 8 rows, 136 bumps (68 VDD, 68 VSS), centred on the die
   * - pad
     - 16 um square
   * - centres
     - x = 26.519 + 50 ``i`` um (``i`` = 0 to 16), y = 24.935 + 50 ``j``
       um (``j`` = 0 to 7)
   * - nets
     - VDD where ``i + j`` is even, so the south-west bump is VDD, and VSS
       where it is odd
   * - under each pad
     - three M9 straps of the bump's net

The grid is built by ``flow/pdn_top.tcl`` with the top's power settings.
M8 and M9 cover the die, and the bump pattern is laid over M9 so that every
pad lands on straps of its own net.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 22 42

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.120
     - 2.16
     - VDD and VSS 0.072 um apart, over the top's own rows
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - VDD and VSS 0.096 um apart, over the top's own rows
   * - M7
     - vertical
     - 0.544
     - 10.8, and 5.4 over the slices
     - VDD and VSS in turn. Over the slices it reaches their M6 supply pins
   * - M8
     - horizontal
     - 1.8
     - 6.25
     - 63 straps of each net, VDD at y = 5.160 + 6.25 ``k`` um and VSS
       3.125 um above each, x = 3.888 to 847.919 um (VDD) and 3.888 to
       850.919 um (VSS)
   * - M9
     - vertical
     - 1.8
     - 6.0
     - 141 straps of each net, VDD at x = 7.019 + 6 ``k`` um, y = 4.26 to
       393.56 um, and VSS at x = 10.019 + 6 ``k`` um, y = 2.451 to
       396.685 um

The locators' M4 supply pins are reached from the M5 straps that cross them.
The M8 and M9 positions were read from the special nets of the release
layout's ``final.def``, whose grid is that of top-31's power stage. Of the
63 M8 straps of each net, 31 start further east, at x = 6.119 um (VDD) or
9.119 um (VSS), and one more VSS strap, 0.45 um wide, runs on M8 at
y = 2.676 um. M9 straps of 1.8 um keep below the kit's maximum M9 width of
2 um (rule M9.W.5).

The static drop is budgeted at 3% per rail at 1.25 times peak power, which
is 2.4% at peak. The drops of the two levels add, and the budget is shared
as 1.0% in the slice, from its M6 supply pins, and 1.4% in the top, from the
bumps. The budget counts from the bumps, so the drop in the package and in
the bumps themselves is outside it and yours.

Scan
----

The design has full scan, with 36 chains that you shift through
``scan_in`` and ``scan_out``. In shift mode, drive both clock ports at their
scan shift rate (see Clocks) and hold ``scan_en`` and ``test_mode`` at 1. In
functional mode both must be 0, because ``scan_en`` opens every clock gate
and holds every SRAM's chip enable low. A chain never mixes the two clocks.
The chains are stitched in the layout, so only the netlists shift, and the
RTL ties ``scan_out`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 36 32

   * - chains
     - clock
     - registers
     - flops on the placed layout
   * - 0 to 31
     - ``core_clk``
     - chain ``8s+c`` is chain ``c`` of slice ``s``
     - 1,099 for ``c`` = 0 and 1,100 for ``c`` = 1 to 7 (slice-16)
   * - 32, 33, 34
     - ``core_clk``
     - the top's own registers
     - 4,827, 4,827 and 4,828 (top-31)
   * - 35
     - ``cfg_clk``
     - the top's configuration registers
     - 1,550 (top-31)

The longest chain, and so the shift length of a pattern, is chain 34 with
4,828 flops. The chains hold 51,228 flops in all. The counts are those that
the layout's scan check traced after placement in each run, and
``make scan-shift`` traced the same on the release's final netlists (runs
top-39 and top-40).
Chains 0 to 31 run from the top's ports straight through the slices'
south-edge scan pins, and the top puts a buffer behind each of the scan
inputs of chains 32 to 35. Shifting leaves every register at a random value,
so apply both resets before you use the block again.

Memory BIST is the BIST command of the configuration stream, which tests a
slice's sixteen table SRAMs and its two locators and reports a fail bit for
each (interface, Responses). It erases the slice, whether it passes or not.

Estimates
---------

The SRAM views of the PDK are typical only. Every figure that rests on them
is an estimate: the SRAM timing margins (timed with a 10% derate), the macro
power (taken as 4 mW per table SRAM and 2 mW per locator at peak) and the IR
drop.

Open items
----------

Run top-40, the sign-off of release 1.0 in one ``make signoff`` call,
passes timing, slew, port skew, DRC, LVS and routing at the top, on the
layout of top-31 with the engineering change of top-38. The block is still
not signed off. The README's Targets and results table gives every target with its
latest figure and the run that measured it, and ``signoff/pending`` lists
each open miss with its figure and cause. Their figures change with every
run, so read both before you plan around the block. These misses reach the
chip:

* The ``key_ready`` outputs at the slow corner. Flat timing of both
  netlists misses them by 5.84 ps at ``key_ready[2]``, while the top's own
  sign-off passes them because it times the slices through their views.
* The capacity of a slice filled by plain inserts, which the PRESET rebuild
  works around.
* Lookup stalls beyond one acceptance per table write, because each engine
  table read costs the even lane of its slice a slot.
* The time from an insert to the first lookup that sees it, which exceeds
  64 cycles for the worst inserts, those that move many residents.
* The top's static IR drop on VSS in the die's two south corners, 1.733% of
  the supply by the project's own check against the top's share (see
  Power). It adds to the slices' own drop at their south-west and
  south-east pins.
* The outline's ratio of 2.13 to 1 against about 2.5 to 1.
