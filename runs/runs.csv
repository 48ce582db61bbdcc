date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-22,c3599f5,mlse_group,synthesis,1,,,,,2778
2026-12-22,c3599f5,mlse_window,synthesis,30,,,,,1670
2026-12-22,c3599f5,mlse_slice,synthesis,0,,,,,787
