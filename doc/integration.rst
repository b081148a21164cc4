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

``make handoff`` writes the views that you take for each level, ``fle_slice``
and ``fle_top``, into ``build/handoff/LEVEL/`` and checks them. It reads the
final databases of ``make flow`` and depends on the flow's final outputs, so
it runs nothing of the flow when the layout is up to date. None of the views
is committed. Run ``make LEVEL-handoff`` for one level.

If your build folder holds copies of a finished run's final files
(``9_final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
and the slice's ``views/``) but not the stage databases, run ``make handoff
HANDOFF_PREBUILT=1``. The hand-off then takes those files as they stand and
asks none of the flow's rules, which would otherwise start the layout again
from synthesis.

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
     - the mean clock arrival at the block's registers, from which every
       port budget counts, for ``core_clk`` and at the top also ``cfg_clk``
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
``fle_top.crossings.sdc``), read by the router on the final layout with its
parasitics at SS and written out again. The files in ``constraints/`` take
each port budget from the register nearest the mean clock arrival through a
helper of the sign-off command. In the written file that register stands as
a ``-reference_pin`` of the netlist, so you need no helper to read it. Scan
enable and test mode are held as the mode holds them, the inputs carry the
``BUFx2_ASAP7_75t_L`` driver and the outputs the 4 fF load of the budgets.
The reference register belongs to this layout, so take the SDC again with
every new layout.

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
     - every port of the netlist has a pin of the same direction in the DEF
       and in the LEF, every pin shape of the DEF lies within a LEF shape of
       the same pin on the same layer, every LEF pin shape lies inside the
       outline, supply pins that the DEF has as special nets only (the
       top's, fed at bumps) lie inside it too, the LEF's size equals the
       DEF's die to 1 nm, and the GDS has
       one top cell of the level's name within the die, with no empty cell
       but the SRAM macros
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

The figures below come from run handoff-01 (``runs/handoff-01.rst``). Each
row gives the worst pin of a group of ports, and ``checks/budgets.tsv`` has
every pin. Setup and clock-to-output are read from the SS view, hold from
the SS and FF views. Every figure is in ps.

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

The top's figures of handoff-01 come from its routed database before the
routed repair, extracted for timing, because the top's final stage had not
finished when the run was made. Take them as the shape of the top's views,
not as its final margins.

.. list-table:: ``fle_top``, mean register arrival of ``core_clk`` 594.2 ps (SS) and 354.8 ps (FF), of ``cfg_clk`` 379.6 ps and 235.3 ps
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
     - ``key_valid[0]``
     - -250.9
     - -163.6
     - 87.3
   * - same
     - hold, SS
     - ``key_valid[4]``
     - 513.4
     - 574.4
     - 61.0
   * - same
     - hold, FF
     - ``key_valid[4]``
     - 311.6
     - 341.0
     - 29.4
   * - ``key_ready`` (300)
     - late clock-to-output
     - ``key_ready[7]``
     - 945.4
     - 997.2
     - 51.8
   * - same
     - early clock-to-output
     - ``key_ready[1]``
     - 896.7
     - 586.5
     - 310.2
   * - ``res_*`` (330)
     - late clock-to-output
     - ``res_flow_id[48]``
     - 905.8
     - 967.2
     - 61.4
   * - same
     - early clock-to-output
     - ``res_tag[127]``
     - 731.9
     - 586.5
     - 145.4
   * - ``cfg_in_*`` and ``cfg_out_tready`` in (800)
     - setup, SS
     - ``cfg_in_tdata[54]``
     - 572.3
     - 738.5
     - 166.2
   * - same
     - hold, SS
     - ``cfg_out_tready``
     - 272.7
     - 408.1
     - 135.4
   * - same
     - hold, FF
     - ``cfg_out_tready``
     - 171.3
     - 244.1
     - 72.9
   * - ``cfg_out_*`` and ``cfg_in_tready`` out (800)
     - late clock-to-output
     - ``cfg_out_tdata[58]``
     - 1228.3
     - 1515.6
     - 287.4
   * - same
     - early clock-to-output
     - ``cfg_out_tdata[19]``
     - 743.4
     - 383.6
     - 359.8


At the top, the key inputs run straight to the slices' registers, so their
figures hold the slice's view inside the top's. ``scan_en``, ``test_mode``
and ``scan_in`` are held at 0 and ``scan_out`` is cut in the functional
mode, the resets are bounded by their own path delays, and the flow-ID bits
that are 0 for a lane's slice are tied in the view. None of these is
checked. Where the view gives an output without arcs as the same signal as
another (``res_hit`` of lanes 2 to 7, ``cfg_out_tvalid``), the check reads
the other's arcs.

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
  slice and 23,019 at the top (run handoff-01), among them the top's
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
and hold arcs carry the SDC's 5% derates: at ``key_flow[227]`` the view gives
a setup of -69.7 ps and the netlist -68.2 ps. Its clock-to-output arcs are
nominal. The netlist gives ``key_ready[1]`` a late arrival of 667 ps from the
clock port, 1.05 times the view's 636.1 ps, and an early one 0.95 times the
view's. The netlist reading also counts every budget from the reference
register's own arrival (307.2 ps early, 352.5 ps late) and not from the mean
of 322.1 ps. The two effects cancel at the late outputs and add up at the
inputs:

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
