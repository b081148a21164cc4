top-11: interface regions, results still short, north strip too narrow to cross
===============================================================================

top-11 kept each slice's request, response and seed registers in a 24 um
region above the slice, on a slice that delivers its results by 450 ps.
Placement with ideal clocks improved from -39.2 to +7.8 ps, and the global
route's overflow from 360,951 to 158,833 tracks, but both problems remained.

After the clock tree, 222 endpoints failed, 184 of them result ports::

    Startpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: res_tag[27] (output port clocked by core_clk)
                    22.3    4.6  229.1 ^ u_slice0/core_clk (fle_slice)
         1   17.4  100.9  617.4  846.5 v u_slice0/res_tag[27] (fle_slice)
         1    9.8   23.5   39.5  886.0 v output2992/Y (BUFx6f_ASAP7_75t_SL)
         1   13.4   21.3   35.3  921.2 v rebuffer32103/Y (BUFx6f_ASAP7_75t_SL)
         1    9.7   21.6   42.6  963.8 v rebuffer23179/Y (BUFx6f_ASAP7_75t_SL)
                      -330.0  911.9   output external delay
                              -58.9   slack (VIOLATED)

The slice's own registers are clocked about 50 ps after the top's mean
arrival, from which the port budget counts, and the three repeaters across
the north strip take 117 ps. No slice budget that the slice can meet leaves
the top enough for both.

Global routing stopped again (GRT-0116)::

    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2             3461928        658295           19.02%             6 /  0 / 22693
    M3             4210735       1056832           25.10%             0 /  4 / 7372
    M4             3143558        868687           27.63%             5 /  0 / 24467
    M5             3358233        843287           25.11%             0 /  4 / 6642
    M6             2337905        961638           41.13%             5 /  0 / 90029
    M7             5047901        828014           16.40%             0 /  4 / 7630
    ---------------------------------------------------------------------------------------
    Total         21560260       5216753           24.20%            16 / 12 / 158833
    

    [WARNING GRT-1285] 5251 nets must cross the edge of the area from (334.0, 0.0) to (458.9, 395.8) um, but at these settings the router counts 4390 tracks across it

The engine lies between the two locator columns at the middle of the strip.
Each column blocks M1 to M4 over its 166.6 um, so its traffic to the outer
locators and slices crosses on M6 alone, or in the 4.32 um under and over the
locators.

Fixes for top-12: the top registers the results above each slice (a new
pipeline stage, e8, in the cycle that the plan kept spare, so the latency is
now 9, the limit), and the locators stand 24 um above the slices, which
opens a channel under them for M2, M4 and M6 and holds the interface
regions. The die grows by about 20 um in height.
