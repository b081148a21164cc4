run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,hold_buffers
slice-01,2026-12-22,fle_slice,placed,23.0,0.0,-10.1,0.0987,,31169,
slice-02,2026-12-22,fle_slice,placed,29.3,0.0,-12.1,0.0988,,31194,
slice-03,2026-12-22,fle_slice,placed,20.6,0.0,13.1,0.0992,,31360,
slice-04,2026-12-22,fle_slice,placed,27.2,0.0,14.8,0.0995,,31331,
top-01,2026-12-22,fle_top,routed,,,,0.0971,1592,,
top-02,2026-12-22,fle_top,routed,,,,0.0999,0,,
top-03,2026-12-22,fle_top,placed,-645.4,-3325630.4,14.8,,,196803,
top-04,2026-12-22,fle_top,placed,35.6,0.0,24.7,0.0996,,196885,
top-05,2026-12-22,fle_top,placed,-529.5,-156894.2,28.7,0.0995,,197295,
top-06,2026-12-22,fle_top,placed,26.5,0.0,24.7,0.0988,,196997,
top-07,2026-12-22,fle_top,placed,-369.0,-328493.1,21.8,0.0998,,197506,
top-08,2026-12-22,fle_top,placed,-453.6,-156063.5,26.2,0.0997,,197128,
top-09,2026-12-22,fle_top,placed,31.6,0.0,24.8,0.0987,,196916,
slice-05,2026-12-23,fle_slice,global route,10.0,0.0,0.9,2444,,31870,
slice-06,2026-12-23,fle_slice,routed,5.9,0.0,10.6,6486,0,,
slice-07,2026-12-23,fle_slice,routed,6.0,0.0,10.0,7428,0,32016,
top-10,2026-12-23,fle_top,global route,-85.3,-5885.6,9.6,360951,,,
top-11,2026-12-23,fle_top,global route,-56.9,,2.8,158833,,,
slice-08,2026-12-23,fle_slice,sign-off of slice-07,16.4,0.0,1.0,,0,32016,
slice-09,2026-12-23,fle_slice,detailed route (stopped),0.9,,0.7,21819,4959,,
slice-10,2026-12-23,fle_slice,routed,6.2,0.0,2.2,10718,0,32012,
slice-11,2026-12-23,fle_slice,sign-off of slice-10,5.7,0.0,1.0,,0,32012,
slice-12,2026-12-23,fle_slice,sign-off of slice-10,5.7,0.0,1.0,,0,32012,
top-14,2026-12-23,fle_top,global route,-121.2,-32883.3,2.6,22565,,,
top-15,2026-12-23,fle_top,routed,-240.5,-78520.9,12.9,11101,0,,
top-16,2026-12-23,fle_top,global route (failed),-54.8,-1522.1,,26983,,,
top-17,2026-12-23,fle_top,routed,-223.3,-17848.7,13.0,2015,0,199519,
top-18,2026-12-23,fle_top,routed,-22.2,-83.8,10.2,4989,0,200164,
top-19,2026-12-23,fle_top,sign-off of top-18,-34.0,-145.0,,,0,200164,
top-20a,2026-12-23,fle_top,global route (stopped),-376.0,-40095.7,,,,,
top-20,2026-12-23,fle_top,routed,-11.2,-28.4,12.5,4589,0,200601,
top-21,2026-12-23,fle_top,sign-off of top-20,-35.0,-540.4,,,0,200601,
top-22,2026-12-23,fle_top,routed,-22.0,-72.8,10.4,4385,0,200731,
top-23,2026-12-23,fle_top,"sign-off of top-22 (slack, electrical, clocks)",-85.1,-1649.0,,,0,200731,
slice-13,2026-12-23,fle_slice,routed,-124.6,-56067.6,9.9,22147,0,31831,5438
slice-14,2026-12-23,fle_slice,routed,4.2,0.0,12.9,3794,0,32212,7879
slice-15,2026-12-23,fle_slice,routed,-26.4,-26.4,11.6,2539,0,,
slice-16,2026-12-23,fle_slice,routed,6.5,0.0,10.5,3420,0,31905,7013
top-24,2026-12-23,fle_top,global route (stopped),,,,162792,,,
top-24a,2026-12-23,fle_top,global route (stopped),,,,165543,,,
top-25,2026-12-23,fle_top,routed,-29.3,-108.9,10.3,6741,0,200896,20769
top-26,2026-12-24,fle_top,routed,-1.7,-2.6,10.8,4304,0,200197,14222
top-29,2026-12-24,fle_top,routed,-1.1,-1.1,13.3,4009,0,200481,16939
top-30,2026-12-24,fle_top,detailed route (stopped),-296.0,-13489.4,-2.2,4041,1255,200611,19080
top-31,2026-12-24,fle_top,routed,-0.2,-0.2,11.9,4041,0,200561,19080
top-33,2026-12-24,fle_top,routed,-68.0,-720.4,12.7,3929,0,200465,17354
top-34,2026-12-24,fle_top,routed,-1.4,-1.4,11.8,389,0,200307,16312
top-35,2026-12-25,fle_top,routed,-6.9,-11.2,10.7,3644,0,200576,17544
top-38,2026-12-25,fle_top,engineering change on top-31,-0.1,-0.1,11.9,,0,200582,19080
top-37,2026-12-25,fle_top,routed repair (stopped after round 1),-83.0,-1232.6,13.7,4301,,,
slice-21,2026-12-25,fle_slice,routed (key_ready budget 375 ps; 4 threads),-0.3,-0.3,10.5,2392,0,31917,6677
top-42,2026-12-25,fle_top,engineering change (corner VSS straps c1; 4 threads),-10.2,-20.5,12.9,7161,13,201276,26044
top-43,2026-12-25,fle_top,engineering change (slice-21 views and corner VSS straps v3; 4 threads),5.2,0.0,12.3,8889,0,201006,21683
slice-23,2026-12-25,fle_slice,routed (slice-21 with cts max_skew 35 ps; 4 threads),-15.7,-49.7,14.2,1916,0,32009,5986
