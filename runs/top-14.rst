top-14: empty interface regions, then congested ones, and the engine's long buses
==================================================================================

top-14 was a series of runs on the views of slice-10 with the RTL of top-13.
Each step below kept the fixes of the one before unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - placed
     - clock tree
     - global route
   * - a
     - wires over 120 um buffered at placement; slew and capacitance
       repaired on the global route's wires
     - +32.4 ps
     - -19.7 ps
     - failed after repair (GRT-0232)
   * - b
     - scan flops kept in their interface regions
     - -47.0 ps
     - -82.5 ps
     - failed (GRT-0116), 184,845 tracks over
   * - c
     - regions and the routed slew repair removed
     - +36.9 ps
     - +6.8 ps
     - failed (GRT-0116), 57,886 tracks over
   * - d
     - 0.15 of each layer kept free instead of 0.25
     - +36.9 ps
     - +6.8 ps
     - fitted, 22,565 tracks over; -121.2 ps after repair

In step a the first global route fitted (36,436 tracks over), but the slew
repair on its wires inserted 14,711 buffers, setup repair took the worst
slack from -783.2 to -140.7 ps, and hold repair then inserted 8,929 buffers.
The incremental route left 50,118 tracks over and stopped.

Step a also showed why the top's registers never stayed in their regions:
the global placer reported only the top-level region. The scan swap destroys
each flop and creates its scan twin, and the new instance belonged to no
group, so every interface region had been empty since top-11. The swap now
keeps the group, and the floorplan stage fails on an empty group.

With 1,288 registers in each 24 um region (step b), the global route asked
for up to 326% of the tracks near (344.3, 214.3) um, at the north edge of
slice 1::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 326% near (344.3, 214.3) um.

The regions were removed (step c), and the route's hot spot moved to the
channel under the locators beside the engine (152% near (457.1, 244.0) um).
Keeping 0.15 of each layer free let it fit (step d). The failing registers
at global route, from the router's own path summary, after setup repair::

    register              start                   slack   logic  buffer  wire   skew  length
    upd_wdata_q[0]        u_engine.state_q        -667.8   67.9  496.1  647.9  -73.7  467 um
    upd_wdata_q[3]        u_engine.write_sel_q[1] -482.0  111.8  459.9  516.0  -18.2  356 um
    u_slice3/seed_value   u_engine.seed_q[3]      -473.5   11.5  309.5  472.7 -516.0  433 um
    u_engine.entry_q[0]   u_engine.cmd_q          -454.9  177.4  347.6  488.9  -88.0  419 um
    u_locator.wdata_q[1]  u_engine.state_q        -421.0  167.5  346.7  435.8 -111.8  437 um
    u_locator.rdata_q     u_locator (pair 3)      -273.1   97.3   97.2  502.0  -23.4  368 um
    upd_rsp_ptr_q[0]      u_slice0/upd_rsp_ptr    -209.4    0.0  305.9  301.0  345.5  468 um

The request data to the slices, the seeds, the locator accesses and the
locator read data each crossed up to 470 um of the north strip in the same
cycle as the logic in front of them. No setting of the flow shortens these
wires, so the RTL gives each bus a register beside the engine and one beside
the slice or locator pair (top-15). The detailed route of step d was stopped
at its eighth iteration with 2,043 violations, when that change was made.
