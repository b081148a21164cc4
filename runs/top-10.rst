top-10: first top clock tree and global route on the routed slice
=================================================================

The first top run on the views of the routed slice (slice-06). The die is
792.5 x 396.1 um (ratio 2.00), since the slice grew to 188.1 x 209.8 um.
Placement with ideal clocks gave -39.2 ps; after the clock tree and hold
repair the stage reported setup -85.3 ps (TNS -5,885.6 ps) and hold +9.6 ps.

Of 229 failing endpoints, 176 were result ports (``res_tag``, ``res_flow_id``,
``res_valid``, ``res_hit``)::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: res_flow_id[96] (output port clocked by core_clk)
         1    7.0   17.8   51.5  223.7 ^ clkbuf_leaf_3_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    7.9   70.7  647.8  876.0 ^ u_slice3/res_flow_id[16] (fle_slice)
         1   11.1   25.5   28.2  904.2 ^ output2932/Y (BUFx6f_ASAP7_75t_SL)
         1   12.1   25.3   35.9  940.1 ^ rebuffer32810/Y (BUFx6f_ASAP7_75t_SL)
         1   13.2   28.2   37.8  977.9 ^ rebuffer24119/Y (BUFx6f_ASAP7_75t_SL)

The slice's result budget (380 ps) allowed 50 ps for 70 um of north strip,
but with upright locators the results cross about 180 um, which takes three
repeaters and about 100 ps. The rest were the engine's hash indices (26),
the locator write data (12) and seeds into the far slice.

Global routing then stopped with congestion (GRT-0116)::

    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2             3461343        695728           20.10%             7 /  0 / 69858
    M3             4214512        943662           22.39%             0 /  5 / 23227
    M4             3142059        828304           26.36%            12 /  0 / 77073
    M5             3358193        755022           22.48%             0 /  4 / 21572
    M6             2342163        869378           37.12%             9 /  0 / 140464
    M7             5047901        834156           16.52%             0 /  5 / 28757
    ---------------------------------------------------------------------------------------
    Total         21566171       4926250           22.84%            28 / 14 / 360951
    

    [WARNING GRT-1285] 7352 nets must cross the edge of the area from (352.8, 0.0) to (439.5, 264.5) um, but at these settings the router counts 5240 tracks across it

The routed slice's abstract blocks M1 to M6 over each slice, so the top
crosses the slices on M7 alone, and the upright locators block M2 and M4
across their columns. The picture of the clock-tree stage showed the whole
engine, and with it the four copies of the per-slice request, response and
seed registers (1,230 per slice), packed in the middle of the north strip.
From there about 4,900 nets ran along the strip to the four slices.

Fixes for top-11: the slice delivers its results 70 ps earlier (its result
budget goes from 380 to 450 ps, which its result registers next to the pins
can meet), and each slice's interface registers are kept in a region 24 um
tall above that slice, so that only the shared request bus and the merged
response run the width of the strip.
