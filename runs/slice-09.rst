slice-09: M5 straps at 2.7 um do not route
==========================================

slice-08's drop (1.08% against 0.3%) lay in the M1 and M2 rails between the
M5 straps, so slice-09 halved the M5 pitch from 5.4 to 2.7 um, with the
scan pins moved to the south edge (see top-12). Each strap pair brings a via
stack from M2 to M5 at every row, which takes M3 and M4 tracks too.

The clock-tree stage still closed (setup +0.9 ps, hold +0.7 ps), but the
global route exceeded the adjusted capacity by 21,819 tracks, three times
slice-07's 7,428, with 24.1% of the die above 100%::

    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              370259        173395           46.83%             4 /  0 / 1415
    M3              564638        411944           72.96%             0 /  4 / 2808
    M4              410041        236222           57.61%             3 /  0 / 1511
    M5              870472        604997           69.50%             0 /  3 / 2436
    M6              614071        445070           72.48%             3 /  0 / 13649
    ---------------------------------------------------------------------------------------
    Total          2829481       1871628           66.15%            10 /  7 / 21819

Setup after the global route's repair read -98.8 ps and hold -4.1 ps. The
detailed route then went from 23,378 to 4,959 violations in three iterations
and stalled there, and the run was stopped.

The pitch goes back to 5.4 um, and the slice's drop stays listed in
``signoff/pending``. A grid that meets 0.3% needs more metal below M6 than
the slice's routing leaves, or less current in the channels.
