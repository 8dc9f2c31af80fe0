run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-place-1,2026-12-23,tile,place,33.5,0.0,29.3,,,24810,4289.8,committed placement; SS with ideal clocks
tile-cts-1,2026-12-23,tile,cts,-93.9,,12.0,,,,,one gate per RTL clock gate; hdr_in_valid misses the header gate's enable setup; 4115 hold buffers at 12 ps
tile-cts-2,2026-12-23,tile,cts,-11.7,,,,,,,port gates copied for every 32 registers; register clock slew 95.3 ps at SS
tile-cts-3,2026-12-23,tile,cts,6.0,0.0,10.0,,,28096,4591.1,copies of 16 registers behind one BUFx2 of skew; every gate LVT ICGx2; 10 ps hold margin on every path
tile-route-1,2026-12-23,tile,route,7.7,0.0,6.4,3,0,28647,4647.5,extracted; overflow counts gcell edges over the 25% reserve
tile-signoff-1,2026-12-23,tile,signoff,10.7,,-26.6,,0,28648,4647.5,FAIL: shift hold at 816 port registers; scan_out without port buffer; stale pending rows
tile-cts-4,2026-12-23,tile,cts,-0.1,-0.2,6.2,,,29685,4744.2,no useful skew; hdr_in_valid beside bit 135; hold in three rounds of 6/10/2 ps; scan_out buffered
tile-route-2,2026-12-23,tile,route,3.5,0.0,0.4,4,0,30204,4792.6,hold counts ports at shift mode's 0 ps
tile-signoff-2,2026-12-23,tile,signoff,2.4,,4.1,,0,30205,4792.6,FAIL on stale pending rows only; mutants 83.3%
tile-cts-5,2026-12-23,tile,cts,0.4,0.0,6.1,,,29868,4761.2,useful skew kept; hdr_in_valid in its slot; hold in three rounds
tile-route-3,2026-12-23,tile,route,12.6,0.0,5.0,2,0,30425,4775.6,final layout; port registers 26.0 ps from the mean arrival at SS
tile-signoff-3,2026-12-23,tile,signoff,4.6,,4.7,,0,30426,4775.7,FAIL on stale pending rows only; mutants 83.3%; no recorded figures
