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
tile-route-3,2026-12-23,tile,route,12.6,0.0,5.0,2,0,30425,4775.6,layout of tile-signoff-3 and -4; port registers 26.0 ps from the mean arrival at SS
tile-signoff-3,2026-12-23,tile,signoff,4.6,,4.7,,0,30426,4775.7,FAIL on stale pending rows only; mutants 83.3%; no recorded figures
tile-signoff-4,2026-12-23,tile,signoff,4.6,,4.7,,0,30426,4775.7,OPEN: mutants 83.3% and record; 25 checks passed
tile-cts-6,2026-12-23,tile,cts,0.7,0.0,5.8,,,29848,4771.0,scan_en stays under the SDC's case analysis; otherwise as tile-cts-5
tile-route-4,2026-12-23,tile,route,17.1,0.0,3.9,2,0,30587,4800.0,final layout; port registers 26.4 ps from the mean arrival at SS
tile-signoff-5,2026-12-23,tile,signoff,9.0,,5.7,,0,30588,4800.0,OPEN: mutants 83.3% and record; 25 checks passed; final
top-place-1,2026-12-23,top,place,-4.0,-4.0,10.6,,,41946,4614.1,committed placement; 36229 buffers and inverters; 14682 on the broadcast and 14133 behind tile outputs
top-place-2,2026-12-23,top,place,55.8,0.0,10.8,,,20786,,trial: crosstalk cure off; M4 and M7 wire estimate; long nets on M4-M7; 15025 buffers
top-place-3,2026-12-23,top,place,110.1,0.0,10.6,,,19347,2405.5,collector rebuilt as two chains per bit; 11790 buffers; 301 behind tile outputs
top-route-1,2026-12-23,top,route,,,,,,,,global route failed: 3484 nets across the east spine by tiles 3 and 4 against 1999 tracks (before the collector chains)
top-cts-1,2026-12-23,top,cts,45.9,0.0,-41.3,,,28291,,SRAM clocks on the nearest leaf; hold repair with buffers stopped at its cap of 7195
top-cts-2,2026-12-23,top,cts,27.2,0.0,-76.0,,,28260,,SRAM clocks on the leaf of most source registers picked a gated leaf; discarded
top-cts-3,2026-12-23,top,cts,48.0,0.0,6.3,,,24535,,SRAM clocks on the ungated leaf nearest the source registers' arrival; HB delay cells for hold; 3378 hold cells
top-route-2,2026-12-23,top,route,,,,,,,,global route failed: 2079 nets out of the gap beside the SRAMs against 1791 tracks; then 1632 through the channel mouth under tile 4 against 1194
top-route-3,2026-12-23,top,route,,,,,,,,detailed route stopped: 11225 macro pins off the track grid (DRT-0073)
top-route-5,2026-12-23,top,route,,,,1319,282316,,,router rested after one pass; long nets on M4-M7 left 1319 gcell edges short
top-route-6,2026-12-23,top,route,,,,,1073,,,long nets on M3-M7; detailed route at 1073 violations after 19 minutes when stopped for the grid and constraint changes
top-place-4,2026-12-23,top,place,84.7,0.0,10.9,,,19968,2434.3,final floorplan: tiles and SRAMs on the track grid; pins after the grid; gap and channel density held during global placement
top-cts-4,2026-12-23,top,cts,36.7,0.0,9.6,,,22998,2780.0,SI pins false in functional mode; 3125 hold cells
tile-signoff-6,2026-12-23,tile,signoff,9.0,,5.7,,0,30588,4800.0,with --record on the layout of tile-route-4; runs/signoff.csv written; open on mutants only
top-ir-1,2026-12-23,top,ir,,,,,,,,first grid (M8/M9 pairs at half the bump pitch): top cells 2.26% VDD and 2.40% VSS at 1.25x; tiles at 5.71 mW
top-route-7,2026-12-23,top,route,-319.9,-218057.3,11.0,146,4788,39611,4205.2,extracted with the router's faults kept; router rested at 4788 violations; route-stage repairs added 16613 cells
top-ir-2,2026-12-23,top,ir,,,,,,,,denser M8/M9: top cells 1.03% VDD and 1.14% VSS at 1.25x; worst tile 0.63% plus its own 0.30%; top cells vectorless at 0.2
top-route-8,2026-12-23,top,route,,,,13595,512234,,,trial: clock nets on M4-M7 and no hold repair on global routes; setup repair added 11371 buffers; stopped
top-route-9,2026-12-23,top,route,-198.5,-74320.3,18.4,,94,37592,,trial: west spine 60 um; two gcell edges short on global routes
top-route-10,2026-12-23,top,route,-184.7,-62512.4,-17.2,,52,34032,3916.4,trial: west spine 60 um without hold repair on global routes
top-route-11,2026-12-23,top,route,,,,,,,,trial: long nets on M4-M7 in routing; repair on global routes started at -272.0 ps against -226.0 ps; stopped
tile-signoff-7,2026-12-23,tile,signoff,9.0,,5.7,,0,30588,4800.0,OPEN: mutants only; 26 checks passed with the record; RTL of the freeze commit
top-signoff-1,2026-12-23,top,signoff,-309.0,,-89.0,,,39611,4205.2,FAIL on top-route-7: gatesim (tile assertion on power-up state) structure crossings routing ir drc lvs parasitics slack clocks electrical levels record
top-route-12,2026-12-23,top,route,-209.8,-98589.3,9.4,,99,41581,4335.7,committed flow: 60 um spine and shift-mode hold session (688 hold cells)
top-eco-1,2026-12-23,top,eco,-213.3,-100472.8,19.8,,55,42353,4381.6,ECO on top-route-12 under the shift constraints: slew and load repair; two clock leaves doubled; 763 hold cells; 1578 nets routed again
top-signoff-2,2026-12-23,top,signoff,-221.5,,-8.1,,,41581,4335.7,OPEN on top-route-12: routing ir drc lvs slack clocks electrical levels record; 21 checks passed
top-ir-3,2026-12-23,top,ir,,,,,,,,on top-eco-1 at 1.25x: worst tile 0.96% with its own 0.30%; top cells and SRAMs 1.13% VSS; SRAMs at 6/4/1 mW; cells at the workload power of top-signoff-3
top-signoff-3,2026-12-23,top,signoff,-220.2,,9.3,,54,42353,4381.6,OPEN on top-eco-1: routing ir drc lvs slack electrical levels record; 22 checks passed; clocks and shift hold now pass
flat-timing-1,2026-12-23,array,flat,-210.5,,-3.7,,,,,on top-eco-1 and tile-route-4: func SS setup misses at 1744 endpoints; hold misses of 2.2 to 3.7 ps at top input ports against the flat mean arrival
top-hold-1,2026-12-23,top,route,,,,,,,,trial on the tree of top-route-12 at global route: hold repair at 0 ps with padding 4024 hold cells (+12.4 ps); repairing only the missing ends 935 (+1.0 ps)
top-place-5,2026-12-23,top,place,89.4,0.0,10.8,,,19720,2434.6,collector reset at the join gate; repair priced at 20% area per percent of period
top-cts-5,2026-12-23,top,cts,69.3,0.0,5.6,,,22381,2728.0,tile clock pins balanced by 1 or 2 buffers (319.9 to 340.2 ps); hold repair of missing ends only
top-route-13,2026-12-23,top,route,-153.9,-6768.8,2.3,,35,32097,4044.9,repair on global routes reached -61.7 ps; extracted -153.9 ps; 31 of the 35 violations at the M5 strap ends under u_tile_1
top-eco-2,2026-12-23,top,eco,-83.6,-4125.3,4.7,,35,,,trial: functional setup round on extracted wires of top-route-13 without tile skew
top-eco-3,2026-12-23,top,eco,-152.0,-6986.9,4.7,,,,,trial: the router's own repair loop on routed wires of top-route-13; 614 s; not kept
top-eco-4,2026-12-23,top,eco,-51.8,-1046.8,4.7,,35,,,trial: setup round with tile clock skew; the shift round after it put slew buffers on the broadcast (-102.4 ps); round order reversed
top-eco-5,2026-12-23,top,eco,,,3.1,,36,,,shift-mode round on top-route-13: slew and load repair; two clock leaves doubled; 118 hold cells
top-eco-6,2026-12-23,top,eco,-45.1,-1145.8,4.7,,35,32232,4054.8,functional round on top-eco-5: tile clock skew (u_tile_0 1 2 earlier; u_tile_7 later); setup and hold on extracted wires
top-signoff-4,2026-12-23,top,signoff,-53.2,,1.0,,31,32232,4054.8,on top-eco-6: stale pending rows of drc lvs electrical (which now pass) failed the run; open: routing ir slack levels record; 22 checks passed
top-ir-4,2026-12-23,top,ir,,,,,,,,on top-eco-6 at 1.25x: top cells and SRAMs 0.99% VDD and 1.21% VSS; worst tile 0.97% (u_tile_4 VDD) with its own 0.30%; SRAMs at 6/4/1 mW; cells at the workload power of top-signoff-4
flat-timing-2,2026-12-23,array,flat,-42.4,,-5.7,,,,,on top-eco-6 and tile-route-4: func SS setup misses at 63 endpoints; shift FF hold misses by 5.7 ps at scan_out[3] against the flat mean arrival
top-eco-7,2026-12-23,top,eco,-27.6,-565.8,4.7,,35,,,trial: a second functional round on top-eco-6 (u_tile_1 and u_tile_6 one more buffer earlier); not in the flow yet
top-signoff-5,2026-12-23,top,signoff,-53.2,,1.0,,31,32232,4054.8,OPEN on top-eco-6 with the pending rows updated: routing ir slack levels record; 25 checks passed
tile-route-5,2026-12-23,tile,route,24.9,0.0,4.4,2,0,28594,4665.0,shift budgets from the top's context: functional ports keep 40 ps in shift mode and scan_out ends keep 15 ps of hold margin
tile-signoff-8,2026-12-24,tile,signoff,18.2,,4.4,,0,28595,4665.0,FAIL on the record only (figures changed); 5.57 mW and 0.30% over the whole workload run against 5.98 mW and 0.30% before
top-route-14,2026-12-24,top,route,-119.5,-5429.5,-0.7,,0,28137,3440.8,frozen RTL; channel straps one halo from every tile edge; tile views of tile-route-5
top-eco-8,2026-12-24,top,eco,18.8,0.0,3.2,,0,,,shift round then two functional rounds on top-route-14
top-signoff-6,2026-12-24,top,signoff,17.1,,1.2,,0,,,on top-eco-8: setup and hold pass; 11 SE pins of one enable net at 0.36 ns against 0.32; power and ir stop on the negative SRAM offset; stale rows of slack and routing failed
top-route-15,2026-12-24,top,route,-103.9,-679.0,-1.8,13045,27071,43447,,trial: pipelined column RTL placed freely; the new stages drifted to mid-height
top-place-6,2026-12-24,top,place,148.7,0.0,10.6,,,28586,,trial: pipelined column RTL with each stage held between the middle tiles of its half
top-route-16,2026-12-24,top,route,,,,,,,,trial: global routing of top-place-6 asked for up to 658% of the tracks in the east spine beside the collector halves; stopped
top-eco-9,2026-12-24,top,eco,-54.0,-227.0,3.2,,0,,,trial: a 15% slew margin ahead of the timing repair of both functional rounds; 3304 buffers in the last round against 1426
top-route-17,2026-12-24,top,route,-119.5,-5429.5,-0.7,,0,28137,3440.8,committed flow from synthesis: top-route-14 reproduced
top-eco-10,2026-12-24,top,eco,20.3,0.0,3.2,,0,,,as top-eco-8 with the last round ending in a slew repair at a 15% margin; sign-off (top-signoff-7 stopped after its electrical check) still read the scan enable leaf at 0.36 ns
tile-signoff-9,2026-12-24,tile,signoff,18.2,,4.4,,0,28595,4665.0,OPEN on mutants only (25 of 30) with the tile's own testbench; recorded; 9.13 mW and 0.35% drop over the workload window
top-signoff-7,2026-12-24,top,signoff,,,,,,,,on top-eco-10; stopped after slack and electrical for a new layout: slack passed and 12 SE pins of one scan enable leaf at 0.36 ns failed electrical
top-eco-11,2026-12-24,top,eco,6.8,0.0,3.4,,0,,,last round repairs slew with scan_en free and gives the output ports 12 ps of hold margin; flat shift FF hold -5.1 ps at 12 AXI outputs; u_tile_7 +66.8 ps from the top's registers
top-signoff-8,2026-12-24,top,signoff,,,,,,,,on top-eco-11; stopped after routing for a new layout: electrical and slack passed
top-eco-12,2026-12-24,top,eco,-31.8,-94.9,2.9,,0,,,trial: tile clock moves held within 38 ps of the top's registers on the grid of top-route-14
top-route-18,2026-12-24,top,route,-63.6,-2290.5,0.1,258,0,32568,,committed flow: channel straps keep the halo at the tiles' south and north edges only
top-eco-13,2026-12-24,top,eco,2.5,0.0,3.4,,0,,,final layout: four rounds with clock moves held within 38 ps and the output hold round in shift mode
flat-timing-3,2026-12-24,array,flat,4.1,,3.4,,,,,on top-eco-13 and tile-route-5: setup at SS and hold at FF met in both modes (func FF hold +3.5 ps)
tile-signoff-10,2026-12-24,tile,signoff,18.2,,4.4,,0,28595,4665.0,with --release: FAIL on the mutant check alone (an open item fails under the release bars); 27 checks passed with the record
top-ir-5,2026-12-24,top,ir,,,,,,,,on top-eco-11 at 1.25x over the workload window: top cells 1.48% VDD and 1.83% VSS beside the column's west edge where the straps stopped one halo short; IR DROP FAIL
top-ir-6,2026-12-24,top,ir,,,,,,,,on top-eco-13 at 1.25x over the workload window: top cells and SRAMs 1.50% VDD and 1.54% VSS; worst tile 1.47% in all (u_tile_4 VDD) with its own 0.43%; SRAMs at 6/4/1 mW; IR DROP PASS
top-signoff-9,2026-12-24,top,signoff,4.7,,0.9,,0,32706,3755.0,on top-eco-13 with --record: FAIL on clocks (11 clock pins of one leaf at 72.4 ps at TT against 60); open power and ir (tool: negative SRAM offset) and levels (tile open); DRC LVS routing slack electrical pass
top-signoff-10,2026-12-24,top,signoff,4.7,,0.9,,0,32706,3755.0,with --release on top-eco-13: FAIL on clocks; power and ir (tool rows) and levels fail under the release bars; record passes 18 of 18
top-eco-14,2026-12-24,top,eco,-2.9,-4.9,3.2,,0,,,trial (scripts of 280aadf): the first round resized the clock leaves until they met 55 ps at SS (leaf 69 BUFx4 to BUFx16f); the functional rounds then ended 2.9 ps short at four collector endpoints behind u_tile_0's valid
top-eco-15,2026-12-24,top,eco,-2.1,-4.5,3.2,,0,,,trial (scripts of 07f1851): a third functional round on top-eco-14's extracted wires moved the miss to u_tile_0/prog_data[153] instead of closing it
top-signoff-11,2026-12-24,top,signoff,,,,,,,,power and ir tried again (--only) with sign-off 1.6d on top-eco-13: both still stop on the negative macro_mw of the locked limits (fakeram7_64x28 must have a power above zero)
top-eco-16,2026-12-24,top,eco,2.5,0.0,3.4,,0,32716,,final layout (scripts of 2d48e9c): rounds one to four give top-eco-13 byte for byte; a fifth round takes clock leaf 69 from BUFx8 to BUFx16f (62.2 ps at SS) with 10 hold buffers on three endpoints; a clean checkout built the same DEFs of both levels
top-signoff-12,2026-12-24,top,signoff,4.7,,0.9,,0,32716,3755.7,on top-eco-16 with --record: clock slew 46.6 ps at TT; FAIL only on the stale pending row hed_top:clocks (nothing failed under it) which was then removed; open power and ir (tool) and levels
tile-signoff-11,2026-12-24,tile,signoff,18.2,,4.4,,0,28595,4665.0,make signoff on a clean checkout (9096bf6): OPEN on mutants only (25 of 30); figures equal to tile-signoff-9
top-signoff-13,2026-12-24,top,signoff,4.7,,0.9,,0,32716,3755.7,make signoff on a clean checkout (9096bf6) on top-eco-16: OPEN on power and ir (tool) and levels; clocks 46.6 ps at TT; record 18 of 18
flat-timing-4,2026-12-24,array,flat,4.2,,3.4,,,,,make signoff on top-eco-16 and tile-route-5: func SS setup +4.2 and FF hold +3.5; shift SS hold +9.1 and FF hold +3.4; no failing endpoint
top-ir-7,2026-12-24,top,ir,,,,,,,,make signoff on top-eco-16 at 1.25x over the workload window: top cells and SRAMs 1.50% VDD and 1.54% VSS; worst tile 1.47% in all with its own 0.43%; IR DROP PASS
top-signoff-14,2026-12-24,top,signoff,4.7,,0.9,,0,32716,3755.7,with --release on top-eco-16: FAIL on power and ir (tool rows) and levels (tile open) only; clocks pass; record 18 of 18
top-signoff-15,2026-12-24,top,signoff,,,,,,,,--only power and ir on top-eco-16 under the new locked limits: power 126.84 mW passes (SRAMs 6.00 and 3.99 mW with their offsets and the QoS map at its placeholder 3.48 mW); drop fails at the QoS map with 1.90% VDD (12.0 mV) and 1.96% VSS (12.3 mV) against 1.6%
tile-mutants-1,2026-12-24,tile,signoff,,,,,,,,--only mutants with patience = 10: 25 of 30 and 19 of 20 in 283 s as in tile-signoff-11; the proof of survivor 17 still stops at its 20 s CPU limit so patience does not reach it; no counterexample within the legal stimulus for any survivor; testbench unchanged
top-grid-1,2026-12-24,top,route,-156.3,-21661.2,-0.8,,0,,,trial: QoS map straps on M5 and M6 in the floorplan; the placement moved everywhere and the first setup round ended at -12298.6 ps total; stopped
top-grid-2,2026-12-24,top,route,-125.0,-3075.9,0.4,,0,,,trial: QoS map straps on M5 to M7 in the floorplan; the placement moved everywhere; stopped in favour of inserting the straps after the clock tree
top-grid-3,2026-12-24,top,route,-95.6,-4507.9,1.3,,0,,,trial: QoS map straps on M5 and M6 only at the start of routing; the first setup round ended at -4200.0 ps total; stopped
top-grid-4,2026-12-24,top,eco,,0.0,3.2,,0,,,trial build of the QoS map straps on M5 to M7 at the start of routing (the scripts of 8eb5291 but for comments): route -38.2 ps and -1064.1 ps total; all five ECO rounds as before end with no setup violation and 0 router violations
top-signoff-16,2026-12-24,top,signoff,,,,,,,,--only power and ir on top-grid-4: power 124.82 mW; drop passes at the QoS map with 1.54% VDD (9.72 mV) and 1.50% VSS (9.44 mV)
tile-signoff-12,2026-12-24,tile,signoff,18.2,,4.4,,0,28595,4665,with --release on tile-route-5 at a65b2f4: FAIL on mutants alone (25 of 30); record 17 of 17
top-eco-17,2026-12-24,top,eco,,0.0,3.2,,0,,,layout of a65b2f4 in a clean checkout whose build folder held the stages of release 1.0 up to the clock tree: routing and the five ECO rounds ran again and the DEF equals that of top-grid-4; the QoS map has its own M5 to M7 straps
tile-signoff-13,2026-12-24,tile,signoff,18.2,,4.4,,0,28595,4665,make signoff SIGNOFF_OPTIONS=--record on a clean checkout of a65b2f4: OPEN on mutants alone (25 of 30); the same 15 figures recorded
top-signoff-17,2026-12-24,top,signoff,2.5,,-1.6,,0,29727,3532.9,make signoff SIGNOFF_OPTIONS=--record on a clean checkout of a65b2f4 on top-eco-17: FAIL on slack (hold -1.6 ps at FF in both modes at u_dispatch.tile_data[192] from delay_data across two clock gates; 10 endpoints) and open levels; power 124.82 mW and ir (1.54% VDD and 1.50% VSS at the QoS map) pass; DRC LVS routing clocks and mutants pass
flat-timing-5,2026-12-24,array,flat,3.3,,3.2,,,,,make signoff on top-eco-17: flat func SS setup +3.3 and FF hold +3.2; shift SS hold +8.2 and FF hold +3.2; FLAT TIMING PASS
top-ir-8,2026-12-24,top,ir,,,,,,,,make signoff on top-eco-17 at 1.25x over the workload window: top cells and SRAMs 1.49% VDD and 1.45% VSS; worst tile 1.45% in all with its own 0.43%; IR DROP PASS
top-hold-1,2026-12-24,top,eco,,0.0,,,0,,,trial: the leaves round ends with hold repair at 6 and 8 ps margin on every endpoint under the shift constraints; 2587 and 2562 hold buffers (scan chain links among them); not used
top-hold-2,2026-12-24,top,eco,-30.2,,,,0,,,trial: the same on register data pins only under the shift constraints; 1887 and 2186 buffers; sign-off timing (--only timing) then missed functional setup at SS by 25.4 and 30.2 ps at the collector; not used
top-eco-18,2026-12-24,top,eco,3.2,0.0,3.5,,0,,,scripts of be3c4dd: after the leaves round a last round under the functional constraints repairs hold at 8 ps on the top's own register data pins (2316 hold buffers); 0 router violations
top-ir-9,2026-12-24,top,ir,,,,,,,,make ir-top on top-eco-18 at 1.25x over the workload window (top cells 38.59 mW from top-signoff-18): top cells and SRAMs 1.51% VDD and 1.46% VSS; worst tile 1.46% in all with its own 0.43%; IR DROP PASS; the grid takes 19.3% of M5 17.9% of M6 and 14.5% of M7
top-signoff-18,2026-12-24,top,signoff,2.5,,1.7,,0,32043,3668.2,make signoff-top SIGNOFF_OPTIONS=--record in a clean checkout of be3c4dd on top-eco-18: OPEN on levels alone (the tile is OPEN); clock slew 46.0 ps at TT; power 125.09 mW; drop 1.54% VDD and 1.50% VSS at the QoS map; DRC LVS routing and mutants pass; 17 figures recorded
top-signoff-19,2026-12-24,top,signoff,2.5,,1.7,,0,32043,3668.2,with --release on top-eco-18: FAIL on levels alone; record 19 of 19
flat-timing-6,2026-12-24,array,flat,3.3,,4.1,,,,,on top-eco-18 and tile-route-5: flat func SS setup +3.3 and FF hold +4.1; shift SS hold +8.2 and FF hold +3.5; FLAT TIMING PASS; eq-final scan-shift reset-x and targets (32 lines 0 failed) pass on the same layouts
eco1-bench-1,2026-12-24,top,signoff,,,,,,,,make bench-eco on the first version of the patch (plain 32-bit counter): lock design bench (15 of 15) and coverage (lines 100% branches 99.3%) pass; the patched bench fails on the frozen RTL (make bench-eco-bad)
eco1-mutants-1,2026-12-24,top,signoff,,,,,,,,make mutants-eco on the first version of the patch: 30 of 30 caught and control 20 of 20 in 742 s; one mutant in the changed result multiplexer caught; none survived
eco1-trial-1,2026-12-24,top,eco,,,,,0,,,first ECO layout: the new flip-flops' scan enables were left unconnected and the final-netlist equivalence check refused the netlist
eco1-trial-2,2026-12-24,top,eco,-14.3,,1.4,,0,,,scan enables connected; the request registers' cones were matched by value and the equivalence check found the netlist NOT-EQUIVALENT at s_axi_bresp[1]; a simulation with addresses near 0x9000 showed request_register and request_error wrong
eco1-trial-3,2026-12-24,top,eco,,,,,0,,,named cones copied whole: sign-off frozen passes with 239 removed cells excepted but equiv finds 16 upper counter bits wrong (the 16-bit carry matched to an old net that is almost always 0 as well)
eco1-trial-4,2026-12-24,top,eco,-48.7,,1.5,,0,,,nets almost always 0 or 1 never matched and words of three densities: the copied 32-bit ripple carry misses setup by 48.7 ps and repair makes no move on it; the patch's counter was split
eco1-trial-5,2026-12-24,top,eco,1.9,,1.0,,0,,,split counter: sign-off fails parasitics (67 nets of resized cells left with open wires) and port_buffers (8 ports read ahead of their hold-buffer input cells) and cannot run power (unescaped register names); slack lvs routing gatesim clocks and frozen pass
eco1-trial-6,2026-12-24,top,eco,,,,,0,,,those three fixed: sign-off electrical fails on the slew of 36 new scan enables on one leaf (0.42 ns at SS against 0.32); parasitics slack lvs frozen equiv and the rest up to sdc pass
eco1-trial-7,2026-12-24,top,eco,-43.1,,1.9,,0,,,scan enables through one buffer: the label map's outputs drive the long wire to the new result multiplexer (240 ps in the SRAM and 364 ps in the gate) and repair makes no move; taps now stand at SRAM and tile outputs
eco1-trial-8,2026-12-25,top,eco,5.4,,2.0,,0,,,taps at SRAM and tile outputs (398 taps): flow setup +5.4 ps; sign-off electrical and slack pass but its netlist reader refused the scan enable buffer and its net under one name (rtl structure crossings equiv frozen power ir not run; parasitics fail on that net)
eco1-layout-1,2026-12-25,top,eco,5.4,,2.0,,0,32712,,ECO 1 on top-eco-18 (scripts of 2597047): 910 cells added and 241 removed; flow setup +5.4 ps and hold +2.0 ps; no router violation
eco1-signoff-1,2026-12-25,top,signoff,4.3,,2.5,,,32712,,by groups on eco1-layout-1: --only timing;logic and --only power;ir;lvs; every check run passes (frozen: 910 added 241 removed 0 moved 0 resized 2538 nets rerouted; clock slew 46.0 ps at TT; power 125.52 mW; drop 1.55% VDD and 1.50% VSS at the QoS map); routing drc mutants bench goals record not run
eco1-checks-1,2026-12-25,top,checks,,,,,,32712,,own checks on eco1-layout-1: eq-final-eco EQUIVALENT; scan shift 36 chains 55320 flip-flops; reset-x pass; targets 32 lines none failed; flat timing in flat-timing-7; drop report not run
flat-timing-7,2026-12-25,array,flat,4.6,,4.4,,,,,make flat-timing-eco on eco1-layout-1 and tile-route-5 against eco1-signoff-1: func SS setup +4.6 and FF hold +4.4; shift SS hold +5.7 and FF hold +2.0; FLAT TIMING PASS
eco1-signoff-2,2026-12-25,top,signoff,,,,,0,32712,3732.6,by groups on eco1-layout-1 in the same build folder: --only function and --only layout;decks;goals; bench 15/15 coverage 99.6% lines and 98.6% branches (upper counter half not reached) gatesim mutants 30/30 and 20/20 placement grid lvs power 125.52 mW ir 1.55% macros routing (0 of 38078 nets open) drc pass; goals error (no figures in a run by groups)
release-1.1,2026-12-25,array,signoff,4.3,,2.5,,0,32712,3732.6,release 1.1: make signoff once and whole in a clean checkout of 3e2d7f0 with an empty build folder; 12722 s wall (3 h 32 min) at four threads; tile top and ECO DEFs equal to tile-route-5 top-eco-18 and eco1-layout-1; verdicts: tile OPEN (mutants) ECO record OPEN (levels) ECO release FAIL (levels alone) and 9 own steps PASS
tile-signoff-14,2026-12-25,tile,signoff,18.2,,4.4,,0,28595,4665,tile part of release-1.1 on tile-route-5: OPEN on mutants alone (25 of 30); figures equal to tile-signoff-13
eco1-signoff-3,2026-12-25,top,signoff,4.3,,2.5,,0,32712,3732.6,release-1.1 with --record on eco1-layout-1: OPEN on levels alone (the tile is OPEN); 29 passed; frozen 910 added 241 removed 0 moved 0 resized 2538 rerouted; goals 5 of 5; power 125.52 mW; drop 1.55% VDD 1.50% VSS; clock slew 46.0 ps at TT; coverage 99.6% and 98.6%; mutants 30/30 and 20/20; DRC clean
eco1-signoff-4,2026-12-25,top,signoff,4.3,,2.5,,0,32712,3732.6,release-1.1 with --release on eco1-layout-1: FAIL on levels alone; 30 passed; record 19 of 19
flat-timing-8,2026-12-25,array,flat,4.6,,4.4,,,,,release-1.1 on eco1-layout-1 and tile-route-5: func SS setup +4.6 and FF hold +4.4; shift SS hold +5.7 and FF hold +2.0; FLAT TIMING PASS
eco1-ir-1,2026-12-25,top,ir,,,,,,,,release-1.1 make ir-eco on eco1-layout-1 (top cells 39.04 mW from eco1-signoff-3): top cells and SRAMs 1.51% VDD and 1.50% VSS; worst tile u_tile_4 1.46% in all with its own 0.43%; IR DROP PASS on 18 rows
eco1-checks-2,2026-12-25,top,checks,,,,,,32712,,release-1.1: eq-final-tile and eq-final-eco EQUIVALENT; scan shift 36 chains 55320 flip-flops; reset-x pass at both levels; targets 32 lines 0 failed
lp-tile-1,2026-12-25,tile,signoff,14.9,,6.1,,,29613,,low-power tile: power priced in placement and repairs and slack spent for power with RVT free; no spares; --only slack clocks electrical power: power 7.675 mW; electrical FAIL on 3 scan-enable slews (0.3266 ns against 0.32)
lp-tile-2,2026-12-25,tile,signoff,-1.1,,,,,29586,,spares 5 x 5 and a 10% slew margin on global routes: electrical pass; setup FAIL at scan_in[0] into its first flip-flop padded by two RVT delay cells
lp-tile-4,2026-12-25,tile,signoff,4.7,,6.3,,,29644,,port hold round pads with buffers alone: power 7.692 mW; the scan_in[0] path still padded by a delay cell of the first round
lp-tile-5,2026-12-25,tile,signoff,12.2,,5.7,,,29305,,input paths left to the port round: power 7.755 mW; four checks pass; its views cost the top 30 ps at hdr_in_data (lp-top-4)
lp-tile-6,2026-12-25,tile,signoff,9.7,,5.6,,,29947,,repairs take every input budget 35 ps shorter: power 7.861 mW; hdr_in_data setup -29.9 ps in the SS view (release 1.1 -18.1); setup 0.3 ps under the tile's 10 ps at scan_in[1]
lp-tile-7,2026-12-25,tile,signoff,11.6,,6.0,,,30117,,setup repair aims at 10 ps: power 7.818 mW; slack clocks electrical and power pass; eq-final scan shift reset-x and spares pass
lp-top-1,2026-12-25,top,route,-218.7,-44437.7,-10.1,659,0,33910,,low-power top from the patched RTL: power priced at every stage with RVT free; 33981 RVT instances on the broadcast; stopped
lp-top-2,2026-12-25,top,route,-101.3,,,,0,,,power priced at every stage with RVT kept out: 10642 buffers in the setup repair on global routes; stopped in the ECO rounds
lp-top-3,2026-12-25,top,eco,-10.5,,9.5,231,0,,,pricing at placement only with spares and twice-spaced broadcast nets on release 1.1 tile views: route -40.8 ps; last hold round -3.0 ps; broadcast coupling 52.2 pF (50.9 at release 1.1); stage power 46.0 mW (44.3 on eco1-layout-1)
lp-top-4,2026-12-25,top,route,-146.1,-7331.6,-10.9,1606,0,34911,,no pricing or spacing on lp-tile-5 views: the tile's slower input paths; stopped
lp-top-5,2026-12-25,top,route,-127.7,-10355.1,-7.4,322,0,35895,,lp-tile-6 views: hold at u_tile_4/lmap_data 110 ps short on global routes; stopped
lp-top-6,2026-12-25,top,eco,7.9,,3.1,306,0,30477,,lp-tile-7 views and hold repairs that pad only missed ends: route -26.9 ps; after the last hold round +8.0 ps; threshold swap of 9236 cells (the 150 ps step taken back at -48.4 ps); stage power 43.2 mW; 3051 hold cells
lp-swap-1,2026-12-25,top,eco,5.4,,,,,,,experiment on eco1-layout-1 with its extraction: 20531 LVT cells with over 60 ps of setup slack to RVT; stage power 44.3 to 43.4 mW; worst setup unchanged; down to 25 ps in one step -27.2 ps; not kept
lp-top-7,2026-12-25,top,eco,8.1,,3.1,306,0,30477,,the same layout with the swap in groups of 500: 10236 cells to RVT; stage power 43.1 mW; sign-off --only slack electrical clocks: setup +10.5 ps and hold +2.1 ps (shift FF at u_tile_3/hdr_in_data); eq-final-top-lp EQUIVALENT; scan shift and reset-x pass; targets-lp: 30477 routed logic cells FAIL against 28000
tile-lp-signoff-1,2026-12-25,tile,signoff,11.6,,6.0,,0,30117,4664.3,whole sign-off of lp-tile-7 with --record: OPEN on mutants alone (25 of 30); 26 passed with goals power 7.818 mW setup and hold; DRC LVS gate simulation and equivalence pass
top-lp-signoff-1,2026-12-25,top,signoff,10.5,,2.1,,0,30717,3798.2,whole sign-off of lp-top-7 with --record on the lp-tile-7 views and run: FAIL on goals alone (array 113.98 mW against 113.0; own cells 38.08 against 35.0 mW; 30717 placed cells against 28240; hold +2.053 ps against +2.5); levels OPEN on the tile's mutant row; 27 passed with DRC LVS routing drop gate simulation and the mutant check
lp-flat-timing-1,2026-12-25,array,flat,4.9,,6.0,,,,,make flat-timing-lp on lp-top-7 and lp-tile-7: func SS setup +4.9 and FF hold +6.0; shift SS hold +6.8 and FF hold +3.1 (u_dispatch.tile_data[384] to u_tile_3/hdr_in_data[384]); FLAT TIMING PASS on 8 checks
lp-tile-8,2026-12-25,tile,signoff,10.9,,6.3,,,30117,,threshold swap on the routed tile (SLVT to LVT then LVT to RVT by slack; port paths kept): 91 and 4569 cells; stage power 7.80 to 7.58 mW; sign-off --only slack clocks electrical power: power 7.597 mW setup +10.9 ps hold +6.3 ps; a plain delay buffer in front of the header port's clock gate was swapped too and moved the input ports' clock by 7 ps in the views; dropped for lp-tile-9
lp-top-8,2026-12-25,top,eco,-284.9,,3.0,313,0,,,on the lp-tile-8 views: the repair on global routes without its limit repair (4495 buffers in lp-top-7 of which 272 on nets over a limit): placement -3.9 ps and 23428 cells; route -158.5 ps and 35412 cells; -284.9 ps after the last hold round; stopped and the limit repair restored
lp-tile-9,2026-12-25,tile,signoff,,,,,,30117,,the swap of lp-tile-8 with every cell that a clock's source reaches before a register clock pin kept too: 597 clock cells and 4070 port-path cells kept; 91 cells SLVT to LVT and 4522 LVT to RVT; port-path slack within the flow -8.3 to -8.1 ps; the views' port arcs within 0.4 ps of lp-tile-7's
tile-recover-bad,2026-12-25,tile,check,,,,,,,,the recovery's port-path check on a bad input: with TILE_RECOVERY_KEEP_PORTS=0 the swap also took port-path cells and the setup of the port paths fell from -8.3 to -39.5 ps; the stage failed with 'the swap cost the port paths more than 0.5 ps'
lp-top-9,2026-12-25,top,eco,-174.3,,3.0,212,0,,,on the final views of lp-tile-9 (port arcs within 0.4 ps of lp-tile-7's): placement +60.0 ps and 21135 cells; route -75.5 ps (lp-top-7: -26.9) and 28899 cells; the first setup round -24.8 ps; the second inserted 808 buffers and ended at -174.3 ps on one collector path after routing; stopped; the top is laid out on the tile's views before its recovery from then on
lp-top-10,2026-12-25,top,eco,10.3,,1.4,306,0,,,on the tile's views before its recovery (the layout of lp-top-7 through the first setup rounds): shift-mode hold margin 5 ps at the tiles' inputs (2 cells); the swap with setup and hold floors of 6 and 3 ps and the clock network kept: 12236 cells to RVT; stage power 42.9 mW; sign-off --only slack clocks electrical power: array 111.97 mW setup +10.3 ps hold +1.4 ps in shift mode at FF from axi_rst_n into the swapped first stage of its synchronizer (-1.1 ps in this flow) and +1.5 ps at u_tile_3/hdr_in_data (+3.7 ps in this flow)
lp-top-12,2026-12-25,top,route,-163.3,-11534.2,-19.7,,,38575,,a third try at the top's cells: placement prices a percent of the period at 10% of cell area in place of 20% (TOP_AREA_PER_PERIOD=10); placement +90.3 ps with 21531 cells (21829 at 20%) but the route stage -163.3 ps with 38575 cells (13367 buffers on the broadcast against about 10150); stopped
lp-top-11,2026-12-25,top,eco,10.8,,0.0,306,0,,,lp-top-10 with the cells that input ports reach kept from the swap (2630 cells) and a shift-mode hold margin of 7 ps at the tiles' inputs (no end missed it there): 11435 cells to RVT; sign-off --only slack clocks electrical power: array 112.05 mW setup +10.8 ps; slack FAIL on hold -0.03 ps in shift mode at FF from axi_rst_n into its synchronizer (-2.55 ps in this flow): the round of clock leaves and the swap moved its clocks and no later round timed shift mode
lp-top-13,2026-12-25,top,eco,10.8,,1.9,306,0,,,lp-top-11 with a last hold round in shift mode after the swap (3 hold cells for 2 ends at 3 ps); sign-off --only slack clocks electrical power: array 112.05 mW setup +10.8 ps hold +1.9 ps in shift mode at FF at u_tile_3/hdr_in_data: the tiles' input round padded nothing because the timer counts the tiles' pins among the registers' data pins which it set aside
lp-top-15,2026-12-25,top,route,-62.0,-1296.8,,,,,,the long nets along the column (6994) at twice the spacing on M4 to M7 from global routing on (create_ndr and assign_ndr) on lp-top-14's placement and tree: the global router dropped the rule on 1001 of them for congestion; the repair on global routes ended at -62.0 ps with 1373 hold cells inside the setup repair (lp-top-14: +3.4 ps and 163); detailed routing still in its first pass after 22 minutes (3 minutes for the whole stage before); stopped
tile-lp-signoff-2,2026-12-25,tile,signoff,11.6,,6.3,,0,30117,4664.3,whole sign-off of lp-tile-9 with --record: OPEN on mutants alone (25 of 30); 26 passed with goals power 7.600 mW setup +11.6 ps and hold +6.3 ps; eq-final scan shift reset-x and spares pass
top-lp-signoff-2,2026-12-25,top,signoff,10.5,,3.1,,0,30729,3799.1,whole sign-off of lp-top-14 with --record on the lp-tile-9 views and run: FAIL on goals alone (own cells 37.88 mW against 35.0; 30729 placed cells against 28240); array 112.04 mW against 113.0; levels OPEN on the tile's mutant row; 27 passed with DRC LVS routing drop gate simulation and mutants
lp-flat-timing-2,2026-12-25,array,flat,4.9,,-1.1,,,,,make flat-timing-lp on lp-top-14 and lp-tile-9: func SS setup +4.9 and FF hold +0.7 (hdr_out_data[141]); shift FF hold -1.1 ps at three output ports (s_axi_arready) against the array's mean arrival; FLAT TIMING FAIL on 1 of 8 checks; with lp-tile-7's netlist in place of lp-tile-9's the same top read +4.1 ps in shift mode since the port reference moved to another tile register
lp-ir-1,2026-12-25,array,ir,,,,,,,,make ir-lp on lp-top-14 and lp-tile-9: IR DROP PASS on 18 rows; top cells and SRAMs 1.43% VDD and 1.59% VSS; worst tile 1.29% in all (u_tile_4 VDD); tiles at 7.60 mW and top cells at 37.88 mW
lp-checks-1,2026-12-25,array,check,,,,,,,,eq-final-tile-lp and eq-final-top-lp EQUIVALENT; scan shift of both levels and four-state reset pass; spares of both levels pass with leakage only in the sign-off power tables; targets-lp 33 lines with one failed: top.logic_cells 30489 against 28000
lp-top-16,2026-12-25,top,eco,10.4,,2.3,,,,,lp-top-14's rounds to the last hold round with the swap keeping every port path's cells (4482 kept; 10296 swapped) and the output ports back at 12 ps after the swap and in the last shift round; run on a copy of the layout: flat timing with lp-tile-9 meets all 8 checks (func SS setup +4.9 and FF hold +6.4; shift FF hold +3.2) with the level reports of lp-top-14 (so flagged stale); sign-off --only slack on the copy: setup +10.4 ps and hold +2.3 ps in shift mode at FF on the collector scan link hdr_out_data[401] to [412] (+3.2 ps in this flow against the last round's 3 ps margin): the output cone now keeps its LVT registers
lp-top-14,2026-12-25,top,eco,10.5,,3.1,306,0,30489,,lp-top-13 with the tiles' pins taken out of the set-aside ends by name and 6 ps at the tiles' inputs (1 hold cell): 11469 cells to RVT; 3063 hold cells; sign-off --only slack: setup +10.5 ps hold +3.1 ps
lp-top-17,2026-12-25,top,eco,10.4,,4.4,306,0,30491,,lp-top-16's flow in the build (commit 184fed3) with the last shift-mode round at 4 ps: 10296 cells to RVT; 3065 hold cells; stage power 43.0 mW
top-lp-signoff-3,2026-12-25,top,signoff,10.4,,4.4,,0,30731,3799.1,whole sign-off of lp-top-17 with --record on the lp-tile-9 views and run: SIGNOFF OPEN on levels (the tile's mutant row) and on goals own_power_mw 37.907 and placed_cells 30731 (both plain misses in signoff/pending); array 112.06 mW; 27 passed with DRC LVS routing drop gate simulation coverage 99.6 and 98.6 and mutants 30 of 30
lp-flat-timing-3,2026-12-25,array,flat,4.9,,4.2,,,,,make flat-timing-lp on lp-top-17 and lp-tile-9: FLAT TIMING PASS on 8 checks; func SS setup +4.9 and FF hold +6.4; shift FF hold +4.2
lp-ir-2,2026-12-25,array,ir,,,,,,,,make ir-lp on lp-top-17 and lp-tile-9: IR DROP PASS on 18 rows; top cells and SRAMs 1.43% VDD and 1.59% VSS; worst tile 1.29% in all (u_tile_4 VDD); tiles at 7.60 mW and top cells at 37.91 mW
lp-checks-2,2026-12-25,array,check,,,,,,,,on lp-top-17 and lp-tile-9: eq-final-top-lp EQUIVALENT; scan shift and four-state reset of the top pass; spares-top-lp passes with leakage only in the top-lp-signoff-3 power table; targets-lp 33 lines with one failed: top.logic_cells 30491 against 28000; tile latency 38 cycles; clock balance -23.5 to +40.4 ps within 42
lp-tile-9-rebuilt,2026-12-26,tile,eco,,,,,,,,lp-tile-9 rebuilt by make on a new machine: 4522 cells L to R and port paths -8.3 to -8.1 ps as before; its final netlist has the SHA-256 that the scan map names (0862ce0e2c00)
tile-lp-signoff-3,2026-12-26,tile,signoff,11.6,,6.3,,0,30143,4664.3,whole sign-off of the rebuilt lp-tile-9 without --record (for the top's levels check): OPEN on mutants alone; 27 passed; power 7.600 mW
lp-top-18,2026-12-26,top,route,-126.9,-4899.1,-4.3,374,0,30931,,ECO 2 laid out afresh: the netlist with both patches synthesized against the low-power tile's routed view; placement +65.6 ps; route -126.9 ps at u_tile_7's inputs (lp-top-17: -26.9); first setup round -50.2 ps and second -347.4 ps; stopped
lp-top-19,2026-12-26,top,route,-234.0,,-6.2,190,0,35041,,lp-top-18 with release 1.1's tile view in synthesis as for ECO 1's netlist (8913 cells against 8896): placement +5.1 ps; route -234.0 ps with 35041 cells; first setup round -99.5 ps; stopped; ECO 2 goes onto the routed database from then on
lp-top-20,2026-12-26,top,eco,-146.7,,4.6,,0,,,lp-top-17 rebuilt from ECO 1's netlist (route -26.9 ps; 10296 cells to RVT as before) then ECO 2 on its routed database with ECO 1's scripts: 5 flip-flops and 335 gates; buffers only: -146.7 ps after the second functional round on the errored-headers counter's carry (RVT cells from the power recovery) behind the reset gate that the change adds
lp-top-21,2026-12-26,top,eco,-78.6,,4.6,,0,,,lp-top-20 with start cells free to take a lower threshold back in the functional rounds: -78.6 ps on the headers-in counter's carry whose nets the new gates load from 5 to 15 um away: new cells start at the mean of every pin on their nets so the engine reset's 51-pin net pulls them to the bank's middle
lp-top-22,2026-12-26,top,eco,7.5,,3.7,,0,,,lp-top-21 with each net counted once in a new cell's first place and nets of more than 8 pins left out: -27.8 ps after the first functional round and +7.5 ps after the second; hold +4.1 ps functional and +3.7 ps in shift mode in the flow; eq-final-top-lp NOT EQUIVALENT at the microcode SRAM's ce_in since the patch rewired register inputs alone
lp-top-23,2026-12-26,top,eco,7.3,,4.2,,0,,,lp-top-22 with the SRAMs' inputs rewired too (6 pins): eq-final-top-lp NOT EQUIVALENT at the label SRAM's ce_in: three gates that the top's repairs had left under their old names with inverted inputs were taken by name for nets of the frozen netlist
lp-top-24,2026-12-26,top,eco,7.6,,4.0,,0,,,lp-top-23 with layout nets offered by value only where their own word equals the frozen net's: 5 flip-flops and 343 gates; 509 cells added and 378 removed; setup +7.6 ps and hold +4.0 ps functional and +4.1 ps in shift mode in the flow; the change's netlist matches the patched netlist by value at every register and macro input; eq-final-top-lp EQUIVALENT; scan shift (36 chains 55325 flip-flops) and four-state reset pass
top-lp-signoff-4,2026-12-26,top,signoff,11.4,,4.5,,0,31168,3833.8,whole sign-off of lp-top-24 with --record on the lp-tile-9 views: SIGNOFF OPEN on levels (the tile's mutant row) and on goals own_power_mw 37.949 and placed_cells 31168; array 112.11 mW; 27 passed with DRC LVS routing drop gate simulation coverage 99.6 and 98.6 and mutants 30 of 30; a first run failed crossings on the shift-mode entry for rst_n which matched nothing since ECO 2 and was stopped
lp-flat-timing-4,2026-12-26,array,flat,4.9,,-3.7,,,,,make flat-timing-lp on lp-top-24 and lp-tile-9: shift FF hold -3.7 ps at 155 output ports (hdr_out_data[141]): the reference register at the array's mean arrival moved from a context register of u_tile_4 to u_tile_3/program_data[147] behind its clock gate 19.5 ps after the top's reference at FF; the same port meets 19.2 ps at the top; lp-top-17 read +4.2 ps with the old reference
lp-top-25,2026-12-26,top,eco,,,,,,,,lp-top-24 with a last shift-mode round that pads the output ports' hold to 24 ps (339 hold buffers); flat timing: func SS setup +4.9 and FF hold +6.4; shift FF hold +2.4 ps (hdr_out_data[288]); output ports' functional setup keeps 53.8 ps or more flat
release-1.2-try,2026-12-26,array,release,,,,,,,,make from a clean checkout of 7803165 with an empty build folder: both layouts built in 37 minutes with DEFs equal to lp-tile-9 and lp-top-24; the tile's sign-off OPEN on mutants; stopped during the top's sign-off once flat timing found the output ports' hold miss of lp-top-24
top-lp-slack-25,2026-12-26,top,signoff,11.4,,4.45,,,,,sign-off --only slack power goals on lp-top-25: slack 36 of 36 and power pass; array 112.22 mW; own cells 38.062 mW
lp-ir-3,2026-12-26,array,ir,,,,,,,,make ir-lp on lp-top-25 and lp-tile-9: IR DROP FAIL on 1 of 18 rows: top grid VSS 1.63% against 1.6% (VDD 1.44%); worst tile 1.30% in all (u_tile_4 VDD); top cells at 38.06 mW (37.91 on lp-top-17)
lp-checks-3,2026-12-26,array,check,,,,,,,,on lp-top-25 and lp-tile-9: eq-final-top-lp EQUIVALENT against the RTL with both patches; scan shift (55325 flip-flops) and four-state reset of the top pass; spares-top-lp passes; targets-lp 33 lines with one failed: top.logic_cells 31267 against 28000; SLVT 0.0% at the top; clock balance -23.7 to +40.1 ps within 42
lp-flat-timing-5,2026-12-26,array,flat,4.9,,2.4,,,,,make flat-timing-lp on lp-top-25 and lp-tile-9: 0 of 8 checks miss; func SS setup +4.9 and FF hold +6.4; shift FF hold +2.4 (hdr_out_data[288]); FLAT TIMING FAIL on one other fault: the top's level report compared with is lp-top-24's (top-lp-signoff-4)
top-lp-signoff-5,2026-12-26,top,signoff,11.4,,4.45,,0,31507,,whole sign-off of lp-top-25 with --record on the lp-tile-9 views: SIGNOFF OPEN on levels (the tile's mutant row) and on goals own_power_mw 38.062 and placed_cells 31507 (both in signoff/pending); array 112.22 mW; 27 passed with crossings DRC LVS routing drop gate simulation coverage and mutants 30 of 30
lp-flat-timing-6,2026-12-26,array,flat,4.9,,2.4,,,,,make flat-timing-lp on lp-top-25 and lp-tile-9 with top-lp-signoff-5: FLAT TIMING PASS on 8 checks; func SS setup +4.9 and FF hold +6.4; shift FF hold +2.4
lp-top-26,2026-12-26,top,eco,7.7,,6.7,,0,,,lp-top-25 with a last stage that centres clkbuf_leaf_34_clk (BUFx16f) on the VSS strap 0.92 um to its west (it stood 0.9 um past its row's last VSS via): 16 cells pushed aside and 40 nets routed again; flow figures functional; netlist equal to lp-top-25's but for fill
top-lp-slack-26,2026-12-26,top,signoff,11.4,,4.39,,,,,sign-off --only slack power goals on lp-top-26: array 112.219 mW; own cells 38.059 mW; hold 4.39 ps against 4.45 on lp-top-25 on the same shift-mode path (u_dispatch.tile_data[329] to [302] at FF) whose capture branch gains 0.07 fF of coupling from the moved leaf's input wire
top-lp-signoff-6,2026-12-26,top,signoff,11.4,,4.39,,0,31507,,whole sign-off of lp-top-26 with --record on the lp-tile-9 views: SIGNOFF OPEN on levels (the tile's mutant row) and on goals own_power_mw 38.059 and placed_cells 31507 (both in signoff/pending); array 112.22 mW; 27 passed with crossings DRC LVS routing drop gate simulation coverage and mutants 30 of 30
lp-flat-timing-7,2026-12-26,array,flat,4.9,,4.0,,,,,make flat-timing-lp on lp-top-26 and lp-tile-9 with top-lp-signoff-6: FLAT TIMING PASS on 8 checks; func SS setup +4.9 and FF hold +6.4; shift FF hold +4.0 (u_dispatch.tile_program[162] to u_map_server.lmap_data[4]); the output reference is again a context register of u_tile_4
lp-ir-4,2026-12-26,array,ir,,,,,,,,make ir-lp on lp-top-26 and lp-tile-9: IR DROP PASS on 18 rows; top grid VDD 1.44% and VSS 1.54% (next to the column's west edge); worst tile 1.30% in all (u_tile_4 VDD); top cells at 38.06 mW from top-lp-signoff-6
lp-checks-4,2026-12-26,array,check,,,,,,,,on lp-top-26 and lp-tile-9: eq-final-top-lp EQUIVALENT against the RTL with both patches; scan shift (55325 flip-flops) and four-state reset of the top pass; spares-top-lp passes; targets-lp 33 lines with one failed: top.logic_cells 31267 against 28000; clock balance -23.7 to +40.1 ps within 42
release-1.2-try-2,2026-12-26,array,release,,,,,,,,make from a clean checkout of c5cd630 with an empty build folder: both layouts built in 48 minutes beside other runs with DEFs equal to lp-tile-9 and lp-top-26; the tile's sign-off OPEN on mutants; stopped during the top's sign-off with 25 checks passed and none failed since release 1.2 is deferred
lp-top-27,2026-12-26,top,eco,7.7,,6.7,,0,,,lp-top-25 with the rail stage mirroring clkbuf_leaf_34_clk about its input pin to 9.396 um so that the VSS strap at 10.22 um lies under it and its input net clknet_13_6__f_clk keeps its wires: 17 cells pushed aside and 46 nets routed again; flow figures functional; check_wiring 0 faults
top-lp-slack-27,2026-12-26,top,signoff,11.383,,4.45,,,,,sign-off --only slack power goals on a DEF equal to that of lp-top-27 from a scratch run of the stage: array 112.222 mW; own cells 38.062 mW; hold 4.45 ps as on lp-top-25
top-lp-signoff-7,2026-12-26,top,signoff,11.383,,4.45,,0,31507,,whole sign-off of lp-top-27 with --record on the lp-tile-9 views: SIGNOFF OPEN on levels (the tile's mutant row) and on goals own_power_mw 38.062 and placed_cells 31507 (both in signoff/pending); array 112.2222 mW (112.2220 on lp-top-25); setup 11.383 ps (11.384); 27 passed with crossings DRC LVS routing drop gate simulation coverage and mutants 30 of 30
lp-flat-timing-8,2026-12-26,array,flat,4.9,,4.1,,,,,make flat-timing-lp on lp-top-27 and lp-tile-9 with top-lp-signoff-7: FLAT TIMING PASS on 8 checks; func SS setup +4.9 and FF hold +6.4; shift FF hold +4.1 (u_dispatch.tile_program[162] to u_map_server.lmap_data[4])
lp-ir-5,2026-12-26,array,ir,,,,,,,,make ir-lp on lp-top-27 and lp-tile-9: IR DROP PASS on 18 rows; top grid VDD 1.44% and VSS 1.54% (next to the column's west edge); clkbuf_leaf_34_clk at 1.38% on VSS; worst tile 1.30% in all (u_tile_4 VDD); top cells at 38.06 mW from top-lp-signoff-7
lp-checks-5,2026-12-26,array,check,,,,,,,,on lp-top-27 and lp-tile-9: eq-final-top-lp EQUIVALENT against the RTL with both patches; scan shift (55325 flip-flops) and four-state reset of the top pass; spares-top-lp passes; targets-lp 33 lines with one failed: top.logic_cells 31267 against 28000; clock balance -23.7 to +40.1 ps within 42
