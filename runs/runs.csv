run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice-01,2026-12-22,fle_slice,placed,23.0,0.0,-10.1,0.0987,,31169
slice-02,2026-12-22,fle_slice,placed,29.3,0.0,-12.1,0.0988,,31194
slice-03,2026-12-22,fle_slice,placed,20.6,0.0,13.1,0.0992,,31360
slice-04,2026-12-22,fle_slice,placed,27.2,0.0,14.8,0.0995,,31331
