slice-05: first clock tree and global route
===========================================

The first run through the new clock-tree and global-route stages, on the
root-gate change in the RTL (enable from one registered busy flag). The tree
came out with a latency of 314 to 364 ps and 50.3 ps of skew, and the root
gate's enable now meets setup. After hold repair at both corners the stage
reported setup +10.0 ps and hold +0.9 ps.

Global routing then overflowed the adjusted capacity::

    [INFO GRT-9010] 2315 gcell edges exceed the adjusted capacity by 2444 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (93.5, 196.1) (95.8, 198.4) um: 126% of what detailed routing can fill; 8.5% of the die is above 100%.

    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              369586        139447           37.73%             2 /  0 / 63
    M3              578983        371624           64.19%             0 /  3 / 546
    M4              419728        214696           51.15%             1 /  0 / 86
    M5              968565        561518           57.97%             0 /  3 / 676
    M6              614566        357134           58.11%             3 /  0 / 1073
    ---------------------------------------------------------------------------------------
    Total          2951428       1644419           55.72%             6 /  6 / 2444
    
    [INFO GRT-9011] Tightest area (93.5, 196.1) (95.8, 198.4) um: 126% of what detailed routing can fill; 8.5% of the die is above 100%.

The tightest area lies in the 3 um gap between the two pipeline halves, at
the height of the north bank row, just below the north strip. That gap is the
only way down from the table agent's write data and the result registers to
the inner bank channels. The north strip itself was 11.7 um tall, for about
3,600 of the agent's registers. Hold repair after global routing also found
its rows packed (RSZ-9481) at the same place and left hold at -12.5 ps on
scan inputs of the agent's write-data registers.

The stage then stopped at the fillers (DPL-0050, no filler for SLVT rows):
the fill list named only RVT cells.

Fix for slice-06: the gap between the pipeline halves grows from 3 to 9 um,
the north strip takes a larger share of the free height (south 0.50, middle
0.12, rest north), and the fill list takes fillers and decaps of every
threshold flavour. The overflow was not carried into detailed routing.
