run,level,stage,wns_ns,tns_ns,hold_ns,overflow,cells,cell_area_um2,util_pct,note
fiber-1,fbg_fiber,floorplan,,,,,39276,551229,44.4,first RTL; outline fitted to 1630 x 2087 um; slack before placement not meaningful
fiber-1,fbg_fiber,scan,,,,,39276,650083,52.3,4953 scan flops
fiber-1,fbg_fiber,place,1.548,0.00,-0.265,0.192 gpl,43733,691560,55.6,stage slack without wire parasitics
fiber-1,fbg_fiber,resize,1.576,0.00,-0.553,0 grt,43991,693767,55.8,stage slack after global route estimate
fiber-1,fbg_fiber,spares,1.634,0.00,-0.575,,44871,706041,56.8,stage slack without wire parasitics
fiber-2,fbg_fiber,floorplan,,,,,29672,434514,43.5,RTL at 29672 cells; outline fitted to 1630 x 1932 um
fiber-2,fbg_fiber,scan,,,,,29672,520974,52.2,
fiber-2,fbg_fiber,place,1.487,0.00,-0.356,0.192 gpl,33753,554805,55.6,stage slack without wire parasitics
fiber-2,fbg_fiber,resize,1.107,0.00,-0.488,0 grt,34095,558873,56.0,slack from the stage's own report with placement parasitics
fiber-2,fbg_fiber,spares,1.634,0.00,-0.575,,34777,568350,57.0,stage slack without wire parasitics
top-1,fbg_top,place,-4.815,-269.08,-0.573,0.194 gpl,20319,367293,11.3,views of fiber-2; die 3810 x 4373 um
top-1,fbg_top,resize,-4.708,-161.98,-0.584,14276 grt,21055,380371,11.7,result_collect mem_din and mbist_port read-back paths
fiber-3,fbg_fiber,floorplan,,,,,29708,435581,43.7,outline 1630 x 1932 um
fiber-3,fbg_fiber,scan,,,,,29708,522041,52.3,4332 scan flops
fiber-3,fbg_fiber,place,1.603,0.00,-0.340,0.195 gpl,33781,555994,55.7,placement parasitics from here on
fiber-3,fbg_fiber,resize,1.599,0.00,-0.390,0 grt,34128,560203,56.1,worst path SRAM read into u_spectrum_mem/dout_q
fiber-3,fbg_fiber,spares,1.603,0.00,-0.378,,34812,569702,57.1,342 spares; floorplan check and CI checks pass
top-2,fbg_top,place,-9.246,-251.02,-0.607,0.193 gpl,20481,368964,11.4,views of fiber-3
top-2,fbg_top,resize,-6.184,-57.16,-0.609,16599 grt,21259,381661,11.8,71 upsized flops left off the chains; stitching fixed after
top-3,fbg_top,place,-5.463,-315.16,-0.632,0.194 gpl,19818,350181,8.4,band raised from 460 to 700 um; die 3810 x 4615 um
top-3,fbg_top,resize,-5.637,-129.65,-0.637,7340 grt,20617,366173,8.8,overflow 2343 in the band and 4997 over partitions
fiber-4,fbg_fiber,place,1.603,0.00,-0.340,0.195 gpl,33781,555994,55.7,cells on blockages moved off after global placement; CI target 3 min 3 s from clean
fiber-4,fbg_fiber,resize,1.599,0.00,-0.390,0 grt,34128,560194,56.1,
fiber-4,fbg_fiber,spares,1.603,0.00,-0.378,,34812,569693,57.1,floorplan check pass; 4332 scan flops on 4 chains
top-4,fbg_top,place,-5.405,-214.01,-0.609,0.194 gpl,20359,391743,9.4,top RTL at 15017 cells with registered partition results
top-4,fbg_top,resize,-3.701,-164.49,-0.633,6985 grt,21117,403127,9.7,worst paths mbist_sel to u_mbist_port.mbist_dout; 8 unconstrained endpoints
top-5,fbg_top,place,-8.648,-406.49,-0.623,0.191 gpl,20178,382058,9.2,partition results relayed once; read-back select not registered
top-5,fbg_top,resize,-4.021,-120.80,-0.637,5622 grt,21036,398916,9.6,worst path mbist select to u_mbist_port.mbist_dout across the die
top-6,fbg_top,place,-4.968,-53.99,-0.632,0.193 gpl,20549,401877,9.7,read-back select registered and words cleared unless selected; results relayed twice
top-6,fbg_top,resize,-1.186,-2.18,-0.637,8119 grt,21589,417798,10.0,only failing group req_q to u_result_collect.mem_din through the grant and a die-wide multiplexer
top-7,fbg_top,place,-1.937,-17.27,-0.617,0.193 gpl,20801,402058,9.7,grant registered and the word selected a cycle later by AND-OR
top-7,fbg_top,resize,0.077,0.00,-0.620,6744 grt,21826,417778,10.0,slow-corner target met; overflow over the partitions left for routing
top-8,fbg_top,global route trial,,,,1669 grt,21826,417778,10.0,partitions obstructed on every routing layer; all overflow in the middle of the band
fiber-5,fbg_fiber,cts,1.921,0.00,0.047,,39677,641336,64.3,SRAM lead 1.705 ns slow and 0.644 ns fast; skew 0.234 and 0.153 ns; held ports buffered and ties split
fiber-5,fbg_fiber,grt,1.533,0.00,0.058,0 grt,40104,643736,64.5,global route parasitics; 0 antenna violations after repair
fiber-5,fbg_fiber,route,2.998,0.00,-0.188,0 drt,40136,643911,64.5,timed on extraction in the session; the fast corner's hold from it is not trusted
fiber-5,fbg_fiber,eco,2.341,0.00,0.071,0 drt,40138,643943,64.5,2 hold buffers on the extracted SPEF; 26 nets routed again
fiber-5,fbg_fiber,final,2.998,0.00,-0.177,,87808,643943,64.5,timed on extraction in the session; sign-off setup 1.732 ns and hold 0.070 ns
fiber-6,fbg_fiber,grt,1.533,0.00,0.058,0 grt,40111,643851,64.5,repair_design with 10% slew and capacitance margins; port buffers renamed without brackets
fiber-6,fbg_fiber,route,2.272,0.00,0.015,0 drt,40140,644009,64.5,extracted parasitics through a SPEF from here on
fiber-6,fbg_fiber,eco,2.272,0.00,0.072,0 drt,40186,644361,64.6,repair_design on the routes added 44 buffers; sign-off then found 6 antenna nets and 44 slew pins; not kept
fiber-7,fbg_fiber,eco,2.272,0.00,0.072,0 drt,40143,644047,64.5,from the route of fiber-6; 2 hold buffers; antennas repaired after the reroute
fiber-7,fbg_fiber,fill,2.271,0.00,0.072,,87788,644047,64.5,plain fill cells
fiber-7,fbg_fiber,final,2.271,0.00,0.072,,87788,644047,64.5,SRAM lead 1.903 ns slow and 0.808 ns fast; skew 0.225 and 0.108 ns (extracted); sign-off setup 1.651 ns and hold 0.071 ns
top-9,fbg_top,place,-3.672,-68.29,-0.443,0.194 gpl,20812,404938,9.7,SRAMs centred over the two columns instead of side by side in the middle of the band
top-9,fbg_top,resize,0.298,0.00,-0.580,4223 grt,21903,421794,10.1,slow-corner target met
top-9,fbg_top,global route trial,,,,161 grt,21903,421794,10.1,partitions obstructed on every routing layer; 55 in the band and 60 in the channel between the partition rows
fiber-8,fbg_fiber,eco,2.272,0.00,0.072,0 drt,40148,644119,64.6,from the route of fiber-7; a buffer in front of 8 SRAM inputs on 5 nets over 80% of their slew limit; 41 nets rerouted
fiber-8,fbg_fiber,final,2.271,0.00,0.072,,87788,644119,64.6,full sign-off SIGNOFF PASS (setup 1.651 ns func slow; hold 0.071 ns fast); views written from this layout
top-10,fbg_top,resize,0.433,0.00,-0.561,4544 grt,21838,421135,10.1,partition views from the routed fiber-8; scan_mode buffered and repaired as a held port
top-10,fbg_top,cts,0.021,0.00,0.024,,25331,510699,12.3,partition branch and register-tree root delays; reset pins' input delay without a reference pin
top-10,fbg_top,grt,,,,74 grt,,,,partitions obstructed on TopMetal1 and TopMetal2 with the partition's layer adjustments; stopped after repair failed to legalize 44 buffers
top-11,fbg_top,resize,0.219,0.00,-0.531,4525 grt,22040,425475,10.2,SRAMs 70 um above the partitions; channels snapped down to 39.92 and 39.90 um
top-11,fbg_top,cts,0.064,0.00,0.030,,25383,511512,12.3,clk registers trail the partition pins by 2.529 ns against 2.587 (slow); axi_clk within 0.013 ns of clk
top-11,fbg_top,grt,-0.001,0.00,-0.058,0 grt,26397,525717,12.6,layer adjustments 0.3 Metal2 0.2 Metal3 0.1 above; buffers moved off the keep-outs before legalizing
top-11,fbg_top,route,-0.160,-0.16,-0.316,0 drt,26769,527742,12.7,detailed route clean after 3 antenna rounds (199; 32; 2 nets)
top-11,fbg_top,eco,-0.026,-0.03,-0.221,0 drt,27570,538403,12.9,setup sized to a 0.15 ns margin; 13 func and 12 BIST hold buffers; 19 SRAM slew buffers; 2060 nets rerouted
top-11,fbg_top,final,-0.086,-0.09,-0.094,,296934,538403,12.9,full sign-off SIGNOFF FAIL (setup -0.255 ns; hold -0.076 ns; DRC and LVS clean); misses in the pending list
top-12,fbg_top,eco,,,,,,,,second ECO with repair_design on the routes read 124 slew pins and -2.714 ns once extracted; discarded
top-13,fbg_top,final,-0.106,-0.11,0.050,,296952,541584,13.0,ECO margins 0.4 ns setup and 0.12 ns hold; sign-off --only read setup -0.265 ns and hold -0.014 ns; discarded
fiber-9,fbg_fiber,grt,1.533,0.00,0.058,0 grt,40111,643851,64.5,rebuilt from a clean build folder on a new machine; same placement as fiber-8 (34812 cells placed)
fiber-9,fbg_fiber,route,1.652,0.00,-0.005,0 drt,40140,644009,64.5,timed at sign-off's corner capacitance (x1.12 slow and x0.88 fast of the nominal extraction)
fiber-9,fbg_fiber,eco,1.651,0.00,0.071,0 drt,40153,644192,64.6,no slew or capacitance violator to size; 10 SRAM slew buffers; 71 nets rerouted
fiber-9,fbg_fiber,final,1.651,0.00,0.071,,87782,644192,64.6,full sign-off SIGNOFF PASS (setup 1.651 ns func slow; hold 0.071 ns fast); the flow's own figures now equal sign-off's
top-14,fbg_top,resize,0.157,0.00,-0.559,4518 grt,21774,419838,10.1,rebuilt from a clean build folder on fiber-9's views
top-14,fbg_top,cts,0.266,0.00,0.024,,26131,520580,12.5,clk register tree balanced in 12 rounds with 937 delay cells; first tree of this run read -0.147 ns
top-14,fbg_top,grt,0.104,0.00,-0.278,0 grt,28165,537320,12.9,1480 diodes at the partitions' edges; hold short on scan and spine paths after the last legalization; routed from -0.3 ns
top-14,fbg_top,route,-0.300,-0.50,-0.211,0 drt,28555,539443,13.0,timed at sign-off's corner capacitance; 3 antenna rounds
top-14,fbg_top,eco,-0.086,-0.09,-0.000,0 drt,29159,547916,13.2,79 drivers sized; setup sizing; 133 func and 29 BIST hold buffers; 14 SRAM slew buffers; 1862 nets rerouted; a first try crashed in buffer removal
top-14,fbg_top,final,-0.086,-0.09,-0.000,,297824,547916,13.2,sign-off setup -0.086 ns (1 endpoint) and hold -0.0003 ns (4); the flow's figures equal sign-off's
fiber-10,fbg_fiber,floorplan,-6.318,-5915.49,-0.399,,29785,436924,43.8,memory-clear RTL (every point starts each sweep at 0); +309 cells in generic synthesis
fiber-10,fbg_fiber,scan,-6.483,-7808.75,-0.345,,29785,523623,52.5,scan replacement
fiber-10,fbg_fiber,pdn,-6.483,-7808.75,-0.345,,29785,523623,52.5,
fiber-10,fbg_fiber,place,1.574,0.00,-0.215,0.194,33795,556877,55.8,stage slack without wire parasitics
fiber-10,fbg_fiber,resize,1.580,0.00,-0.168,0,34123,560606,56.2,
fiber-10,fbg_fiber,spares,1.574,0.00,-0.166,,34807,570104,57.1,
fiber-10,fbg_fiber,cts,2.020,0.00,0.049,,39585,639913,64.1,
fiber-10,fbg_fiber,grt,1.820,0.00,0.054,0,40008,642328,64.4,
fiber-10,fbg_fiber,route,1.289,0.00,0.024,0 drt,40034,642470,64.4,timed at sign-off corner capacitance
fiber-10,fbg_fiber,eco,1.283,0.00,0.063,0 drt,40050,642668,64.4,hold repair and SRAM slew buffers on the extracted routes
fiber-10,fbg_fiber,fill,1.283,0.00,0.064,,87859,642668,64.4,
fiber-10,fbg_fiber,final,1.283,0.00,0.064,,87859,642668,64.4,flow figures at sign-off corner capacitance
fiber-eco-1,fbg_fiber_eco,eco,1.283,0.00,0.059,0 drt,87844,642876,64.4,"edge-lag ECO on fiber-10 final: 21 cells added, 1 spare flop connected, 36 fillers removed, 43 nets rerouted"
fiber-eco-1,fbg_fiber_eco,fill,1.283,0.00,0.052,,87863,642876,64.4,fillers in the gaps the new cells left
fiber-eco-1,fbg_fiber_eco,final,1.283,0.00,0.052,,87863,642876,64.4,
top-15,fbg_top,grt,-0.001,,-0.106,0 grt,,,,repair again after the antenna step at a 30% margin failed with congestion (GRT-0116); moved ahead of it; 44 slew and 2 fanout misses left; stopped for top-16
top-16,fbg_top,place,-3.697,-37.98,-0.473,0.195 gpl,20880,406478,9.8,fiber-10 views; stage slack without wire parasitics
top-16,fbg_top,resize,0.575,0.00,-0.684,4304 grt,21925,422768,10.2,
top-16,fbg_top,cts,0.375,0.00,0.021,,26304,524030,12.6,
top-16,fbg_top,grt,0.003,0.00,0.045,0 grt,29203,560341,13.5,592 partition outputs buffered at their pins; held BIST nets repaired; slew repaired again at 30% with setup and hold; 43 slew misses left
top-16,fbg_top,route,-0.077,-0.08,-0.187,0 drt,29566,562317,13.5,timed at sign-off corner capacitance
top-16,fbg_top,eco,0.232,0.00,0.041,0 drt,30387,573307,13.8,37 drivers sized; 17 func and 232 BIST hold buffers at a 0.1 ns margin
top-16,fbg_top,final,0.224,0.00,0.041,,297251,573307,13.8,"21 slew, 11 fanout and 5 capacitance misses at the slow corner in the flow's report"
release-1.0,fbg_fiber,final,1.283,0.00,0.064,,87859,642668,64.4,make signoff on a clean clone of 01ee022; every stage the same as fiber-10 but the global-route hold estimate (0.059 against 0.054 ns; the working build's later rebuilds of fiber-10 read 0.059 too)
release-1.0,fbg_top,final,0.224,0.00,0.041,,297251,573307,13.8,make signoff on a clean clone of 01ee022; every stage the same as top-16
top-18,fbg_top,cts,0.599,0.00,0.045,,24816,489917,11.8,clock trunk trial from top-16's placed database; 24 taps; 568 delay cells; trunk sized at TopMetal1 RC
top-18,fbg_top,grt,0.118,0.00,-0.055,0 grt,27612,524937,12.6,clock nets without registers on TopMetal1-TopMetal2
top-18,fbg_top,route,0.061,0.00,-0.012,0 drt,28034,527234,12.7,188 antenna nets after the first route; 2 left after three rounds
top-18,fbg_top,eco,0.320,0.00,0.094,0 drt,28281,530946,12.8,0 drivers relieved
top-18,fbg_top,final,0.320,0.00,0.094,,297507,530946,12.8,9 slew misses at the slow corner in the flow's report; own clock check: skew 0.648 ns slow
top-19,fbg_top,cts,0.647,0.00,0.048,,24895,490768,11.8,top-18 with a tap per part for u_data_gate; 664 delay cells
top-19,fbg_top,grt,0.108,0.00,0.052,0 grt,27710,525878,12.6,
top-19,fbg_top,route,-0.105,-0.27,-0.052,0 drt,28121,528116,12.7,191 antenna nets after the first route
top-19,fbg_top,eco,,,,,,,,stopped in the routed ECO's first antenna round (70 nets; 160 diodes); not measured
fiber-11,fbg_fiber,route,1.289,0.00,0.024,0 drt,40034,642470,64.4,from fiber-10's global route; repair_antennas -ratio_margin 20 on the routes; the same 26 diodes as fiber-10
fiber-11,fbg_fiber,final,1.283,0.00,0.064,,87859,642668,64.4,equal to fiber-10; strict antenna 38 markers worst 214.5; SIGNOFF PASS 30
fiber-12,fbg_fiber,route,1.279,0.00,0.024,0 drt,40096,642807,64.4,antenna limits lowered 20% for each repair round; 86 and 2 diodes
fiber-12,fbg_fiber,eco,1.276,0.00,0.064,0 drt,40118,643038,64.4,10 diodes in the ECO's antenna round
fiber-12,fbg_fiber,final,1.276,0.00,0.064,,87935,643038,64.4,strict antenna 28 markers worst 214.5; SIGNOFF PASS 30; its edge-lag ECO SIGNOFF PASS 31
fiber-13,fbg_fiber,route,1.269,0.00,0.019,0 drt,40386,644386,64.6,antenna limits lowered 40%; 356 14 and 8 diodes
fiber-13,fbg_fiber,eco,1.191,0.00,0.064,0 drt,40419,644658,64.6,22 and 1 diodes in the ECO's antenna rounds
fiber-13,fbg_fiber,final,1.191,0.00,0.064,,88280,644658,64.6,strict antenna no marker; SIGNOFF PASS 30 (setup +1.191 ns hold +0.065 ns)
top-20,fbg_top,cts,0.647,0.00,0.048,,24895,490768,11.8,the trunk with a tap per part for u_data_gate; fiber-11's views; equal to top-19
top-20,fbg_top,grt,0.070,0.00,0.019,0 grt,27744,526216,12.6,partition gate areas in the abstract; open edge strips obstructed; fiber-12's views
top-20,fbg_top,route,,,,,,,,antenna limits lowered 20% on the routes: 628 then 139 diodes; the third detailed route hung in its guide-tile iterations for over an hour
top-21,fbg_top,grt,-0.595,-0.91,-0.144,0 grt,29309,561571,13.5,top-20's fixes on the H-tree with fiber-11's views; reset recovery path; stopped by the route stage's bound
top-22,fbg_top,grt,0.069,0.00,0.000,0 grt,27782,526423,12.6,top-20 with the global-route antenna repair against limits lowered 20%; no antenna violation left at global route
top-22,fbg_top,route,,,,,,,,first detailed route at 2 Metal2 shorts after 18 passes when the records were committed
top-18,fbg_top,signoff,0.320,,0.094,,,,,signoff run on the final database: SIGNOFF FAIL 23 passed; open clocks and electrical (9 slew 3 capacitance; 251 ps typical clock slew); failed antenna (row without a miss) drc (KLayout killed) lvs levels record (trial folder)
top-23,fbg_top,route,0.162,0.00,-0.189,0 drt,28320,529351,12.7,3ab020b from top-22's global route; first detailed route 86 min (2 Metal2 shorts through 27 passes); antenna rounds 397 110 31 diodes at limits lowered 20%; stage 2 h 9 min
top-23,fbg_top,eco,,,,,,,,first run stopped: relief buffer halfway on u_fiber3 (DPL-0036 then EST-0104); rerun with 2c7b076
top-24,fbg_top,route,,,,,,,,top-23 with the routed antenna margin at 0 on 6 threads; first passes equal top-23's; stopped after 20 min
top-25,fbg_top,resize,0.575,0.00,-0.684,5262,22862,444869,10.7,repair_design -max_wire_length 1500 after placement: 857 long wires 1625 buffers (688 without)
top-25,fbg_top,cts,0.768,0.00,0.048,,25721,510449,12.3,
top-25,fbg_top,grt,-1.404,,-0.138,1522,,,,first global route; TopMetal2 822 TopMetal1 420; stopped in repair after 40 min on one thread
top-26,fbg_top,resize,0.575,0.00,-0.684,4701,22165,428429,10.3,max wire length 2500: 533 long wires 928 buffers
top-26,fbg_top,cts,0.690,0.00,0.048,,25104,495698,11.9,
top-26,fbg_top,grt,-1.209,,-0.240,1077,,,,first global route; TopMetal2 820; stopped
top-27,fbg_top,resize,0.575,0.00,-0.684,1407,21981,424089,10.2,56 crossing repeaters at (1905.3 1959.1); legalization moved them to the east spine
top-27,fbg_top,cts,0.438,0.00,0.048,,24933,491837,11.8,
top-27,fbg_top,grt,0.083,0.00,-0.026,0 grt,27794,526873,12.7,
top-27,fbg_top,route,-0.028,-0.06,-0.130,0 drt,28140,528756,12.7,routed antenna margin 0: 281 47 18 diodes; 68 min; u_csr/place16251/A 4.03 ns at the ECO's start; stopped in the ECO
top-29,fbg_top,resize,0.575,0.00,-0.684,1076,21979,424042,10.2,54 crossing repeaters fixed in a window cut out of the channel blockage
top-29,fbg_top,cts,0.648,0.00,0.048,,24891,490674,11.8,
top-29,fbg_top,grt,0.046,0.00,0.046,0 grt,27715,524467,12.6,8 slew misses on the estimate (top-22 20); 5 fanout misses from grt diodes (25 diodes on one net)
top-29,fbg_top,route,0.335,0.00,-0.135,0 drt,28086,526486,12.6,routed antenna margin 0: 317 47 7 diodes; 65 min; its routed ECO (12801 nets rerouted) stopped twice
top-30,fbg_top,eco,0.313,0.00,0.098,0 drt,28516,532530,12.8,from top-29's route: cells held in place; BIST hold margin 0.10; drivers found through the timer; 685 nets rerouted; 44 min
top-31,fbg_top,eco,0.332,0.00,0.098,0 drt,28517,532492,12.8,top-30 with the relief halfway along an L route; 685 nets; 105 8 1 diodes; 36 min; sign-off run: slew 1 pin and capacitance 4 pins over
top-32,fbg_top,eco,0.310,0.00,0.098,0 drt,28538,532762,12.8,top-31 with 10% slew and capacitance margins and a check after the reroute (no pin over; no second round); 748 nets; 122 11 2 diodes; 51 min beside five other jobs
top-33,fbg_top,place,-10.024,-25.44,-0.504,0.193,20854,406368,9.8,a clean clone's top flow (a0ba7a9 with 558c2e5's ECO script); the partition built in that clone
top-33,fbg_top,resize,0.315,0.00,-0.601,1738,21954,423998,10.2,55 crossing repeaters
top-33,fbg_top,cts,0.279,0.00,0.039,,24983,493058,11.8,
top-33,fbg_top,grt,0.551,0.00,0.051,0 grt,27735,526203,12.6,
top-33,fbg_top,route,0.210,0.00,-0.144,0 drt,28059,527967,12.6,63 min; antenna rounds 257 43 17 3 4; 4 nets over the router's check left to the ECO
top-33,fbg_top,eco,0.240,0.00,0.092,0 drt,28506,534029,12.8,61 sized; 3 relieved; 718 nets; 28 min; sign-off: 2 slew and 2 capacitance pins over; clocks pass
top-35,fbg_top,eco,0.310,0.00,0.098,0 drt,28543,532789,12.8,558c2e5's ECO on top-29's route; 748 nets; antenna rounds 122 11 2 2 3; 60 min; sign-off: no slew or capacitance pin; port register skew 0.512 ns
top-36,fbg_top,eco,0.222,0.00,0.092,0 drt,28557,534849,12.8,6911119's ECO on top-33's route; 31 repeaters on nets over 3 mm; 58 sized; 2 relieved; 2 SRAM output buffers; 781 nets; antenna rounds 155 9 0; 24 min; sign-off: 2 slew pins (2.601 ns) and 3 capacitance pins (644.6 fF) over; clocks pass
top-38,fbg_top,eco,0.201,0.00,0.057,0 drt,28567,534921,12.8,0430507's ECO on top-33's route; 32 repeaters (loads in both spines in two groups); 58 sized; 2 relieved; 2 SRAM output buffers; 782 nets; antenna rounds 149 19 5 0; 41 min beside four jobs
top-38,fbg_top,eco_touchup,0.181,0.00,0.101,0 drt,28609,535477,12.8,"touch-up round: 7 sized; 72 nets; antenna rounds 15 0; 23 min; sign-off: 29 passed, no slew or capacitance pin over, fails only on the two pending rows with nothing under them"
clean-6911119,fbg_fiber,spares,1.574,0.00,-0.166,,34807,570104,57.1,make signoff in a clean clone of 6911119; partition to GDS and views in 55 min; SIGNOFF PASS 30 (fbg_fiber) and 31 (fbg_fiber_eco)
clean-6911119,fbg_top,route,0.210,0.00,-0.144,0 drt,28059,527967,12.6,route.odb byte for byte top-33's
clean-6911119,fbg_top,eco,0.222,0.00,0.092,0 drt,28557,534849,12.8,top-36's result; top sign-off killed by the out-of-memory guard; assembly sign-off stopped by hand
top-37,fbg_top,cts,0.286,0.00,0.039,,24675,488594,11.7,top-33's placement; CLOCK_TRUNK_LAYER Metal5; 465 delay cells in the register tree (top-33: 778)
top-37,fbg_top,grt,0.074,0.00,0.054,0 grt,27463,521907,12.5,
top-37,fbg_top,route,0.257,0.00,-0.105,0 drt,28058,525145,12.6,antenna rounds 299 94 14 3 0 and at limits 25% lower 172 then 13; own clock check on route.odb: skew 0.640 ns slow and 0.350 ns fast
top-37,fbg_top,eco,0.326,0.00,0.089,0 drt,28562,531752,12.7,6911119's ECO; 34 repeaters; 65 sized; 3 relieved; 3 SRAM output buffers; 741 nets; antenna rounds 129 30 1 0 and 42 then 2 at the lower limits; 1 capacitance pin over (630 fF)
top-39,fbg_top,cts,0.286,0.00,0.039,,24658,488380,11.7,top-37's clock settings and a line of repeaters to the gated clock's east tap; 446 delay cells
top-39,fbg_top,grt,0.070,0.00,0.051,0 grt,27419,521524,12.5,
top-40,fbg_top,eco,0.421,0.00,0.032,0 drt,28544,534657,12.8,57f1575's ECO on top-38's (top-33's) route; clock balanced on the extraction: 19 buffers added 25 balancing buffers removed 3 repeaters; 32 long-net repeaters; 58 sized; 799 nets; antenna rounds 157 15 0
top-40,fbg_top,eco_touchup,0.422,0.00,0.071,0 drt,28641,535814,12.8,"touch-up: clock 28 added 7 removed 1 repeater; 133 nets; antenna rounds 37 3 2 0; own clock check 0.408/0.213 ns skew, 0.191/0.126 ns pin slew (pass); sign-off: SIGNOFF PASS, 30 checks"
clean-57f1575,fbg_fiber,grt,1.824,0.00,0.074,0,39988,642229,64.4,clean make signoff of 57f1575; the partition's cts.odb differs from the clean run of 6911119 (detailed placement mirrored 19115 cells against 19116) so its routes differ
clean-57f1575,fbg_fiber,final,1.172,0.00,0.066,,88215,644540,64.6,"clean make signoff of 57f1575: fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31"
clean-57f1575,fbg_top,cts,0.792,0.00,0.044,,25069,493611,11.8,clean make signoff of 57f1575
clean-57f1575,fbg_top,route,0.260,0.00,-0.151,0 drt,28241,529772,12.7,clean make signoff of 57f1575; not top-33's routes (the partition's views differ)
clean-57f1575,fbg_top,eco,0.137,0.00,-0.060,0 drt,28706,536137,12.8,clock: 49 added 19 removed 3 repeaters; 31 long-net repeaters; 54 sized; 152+82 hold buffers; 745 nets; antenna rounds 148 14 0
clean-57f1575,fbg_top,eco_touchup,0.141,0.00,0.055,0 drt,28780,537300,12.9,"clock: 37 added 15 removed 1 repeater; 44+1 hold buffers; 175 nets; antenna rounds 4 2 0; own clock check 0.629 ns slow (miss, bound 0.60), 0.347 fast"
clean-57f1575,fbg_top,final,0.141,0.00,0.055,,298817,537300,12.9,"fbg_top SIGNOFF PASS 30 (setup +0.141 ns, hold +0.055 ns, 135.77 mW); fbg_top_eco SIGNOFF FAIL, 30 passed, only on record (release 1.0 figures in runs/signoff.csv, since renewed); run ended 15:03 UTC"
clean-b773776,fbg_fiber,grt,1.648,0.00,0.067,0,40217,643477,64.5,clean make signoff of b773776: 231 diodes at the gates of the partition's input ports
clean-b773776,fbg_fiber,final,1.328,0.00,0.064,,88307,645498,64.7,"fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31; strict antenna: no marker"
clean-b773776,fbg_top,route,0.410,0.00,-0.152,0 drt,28296,529097,12.7,clean make signoff of b773776
clean-b773776,fbg_top,eco,0.284,0.00,0.012,0 drt,28679,534911,12.8,clock: 26 added 4 removed 4 repeaters; 32 long-net repeaters; 55 sized; 181+41 hold buffers; antenna rounds 90 4 0
clean-b773776,fbg_top,final,0.298,0.00,0.047,,298917,536375,12.8,"fbg_top SIGNOFF PASS 30 (135.3 mW); own clock check misses on pin slew (0.511 ns at ANTENNA_112/A, a diode left on the gated clock's old net); strict antenna 74 markers at 4 gates, worst 298.7"
top-47,fbg_top,eco_touchup,0.345,0.00,0.086,0 drt,28756,536026,12.8,"8422810's ECO on clean-b773776's routes: the repeater takes the east tap's diode along; own clock check 0.397/0.269 ns skew, 0.160/0.103 ns pin slew (pass)"
clean-8422810,fbg_fiber,final,1.328,0.00,0.064,,88307,645498,64.7,"fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31 (the partition of clean-b773776 from global route on, byte for byte)"
clean-8422810,fbg_top,eco,0.266,0.00,-0.043,0 drt,28681,534921,12.8,clock: 26 added 4 removed 4 repeaters (one taking a diode along); 32 long-net repeaters; 55 sized; 181+41 hold buffers; antenna rounds 91 5 0
clean-8422810,fbg_top,eco_touchup,0.345,0.00,0.086,0 drt,28756,536026,12.8,"clock: 23 added 19 removed 1 repeater; 39+11 hold buffers; antenna rounds 17 0; own clock check 0.397/0.269 ns skew, 0.160/0.103 ns pin slew (pass)"
clean-8422810,fbg_top,final,0.345,0.00,0.086,,298916,536026,12.8,"fbg_top SIGNOFF PASS 30 (135.28 mW); fbg_top_eco SIGNOFF PASS 31; every own check passes but the top's strict antenna (74 markers at 4 gates, worst 298.7); make signoff 17:43 to 21:11"
clean-0a81eb2,fbg_fiber,final,1.289,0.00,0.057,,87243,646874,64.8,"222 diodes fixed at the input pins (211 joined to their pin through Metal3 or lower); fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31; strict antenna: no marker"
clean-0a81eb2,fbg_top,eco,0.420,0.00,0.012,0 drt,28205,529698,12.7,"7 clock repeaters; 38 long-net repeaters; 181+147 hold buffers; antenna rounds at limits 3% lower 140 7 8 0"
clean-0a81eb2,fbg_top,eco_touchup,0.468,0.00,0.071,0 drt,28253,530347,12.7,"1 clock repeater; 1 long-net repeater; 24+7 hold buffers; antenna rounds 27 0"
clean-0a81eb2,fbg_top,final,0.468,0.00,0.071,,298443,530347,12.7,"134.18 mW; 36 SRAM address diodes fixed beyond the keep-out (32 joined through Metal3 or lower); fbg_top SIGNOFF FAIL 28 (clocks: 3 pins at 151.68 ps typical against 150; record: setup 0.468 against 0.228 within 0.235); fbg_top_eco SIGNOFF FAIL 29 (the same two); strict antenna 10 markers at 1 gate, worst 223.4"
top-48,fbg_top,resize,,,,,,,,"SRAM address diodes inside the keep-out: stopped, DPL-0033 (no row under the keep-out's hard blockage)"
clean-6387450,fbg_fiber,final,1.289,0.00,0.057,,87243,646874,64.8,"routed database equal to the clean run of 0a81eb2's; fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31"
clean-6387450,fbg_top,route,-0.199,-0.67,-0.181,0 drt,27914,526811,12.6,"36 SRAM address buffers (at most 10.1 um from their points) and 36 pin diodes (14.8 um); 34 clock pins over the repeater bounds on the routes"
clean-6387450,fbg_top,final,0.197,0.00,0.053,,298453,534631,12.8,"own clock check: typical 0.172 ns against 0.150 (miss), slow 0.211 ns; stopped at 05:55 UTC during the top's sign-off"
t49,fbg_top,final,0.197,0.00,0.053,,298453,534631,12.8,"6387450's top at 6 threads on the clean run of 0a81eb2's power grid; every stage equal to the clean run of 6387450's; strict antenna: no marker in 31 rules"
t50,fbg_top,final,0.192,0.00,0.095,,298453,534653,12.8,"t49's routed ECO, touch-up with 261c5b3's balancing; own clock check passes: pin slew 0.169/0.137/0.115 ns slow/typical/fast, skew 0.243/0.197/0.159 ns"
run-261c5b3,fbg_top,eco,0.314,0.00,-0.004,0 drt,28315,533216,12.8,"on the clean run of 6387450's build from the routed ECO; 11 clock repeaters, 63 delay cells removed; 28 long-net repeaters; 195+76 hold buffers; antenna rounds 79 8 2 0"
run-261c5b3,fbg_top,final,0.213,0.00,0.100,,298398,534402,12.8,"fbg_top SIGNOFF FAIL 28 (clocks: 5 pins at 213.09 ps typical; electrical: 626.4 fF against 600), fbg_top_eco SIGNOFF FAIL 29 on the same two; own clock check 0.254/0.213/0.183 ns slow/typical/fast (miss); strict antenna: no marker at either level, before or after the ECO; flat timing and IR drop pass"
run-6fe3bb6,fbg_fiber,final,1.328,0.00,0.064,,88307,645498,64.7,"partition files of bca8654 (equal to 6fe3bb6's); fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31"
run-6fe3bb6,fbg_top,route,-0.386,-2.26,0.000,0 drt,30795,579768,13.9,"top RTL after the port-fault repair, 8422810's flow files"
run-6fe3bb6,fbg_top,eco,0.263,0.00,-0.022,0 drt,31236,585877,14.0,"clock: 23 added 19 removed, 8 repeaters; long-net repeaters on nets over 3 mm"
run-6fe3bb6,fbg_top,eco_touchup,0.250,0.00,0.069,0 drt,31258,586113,14.0,"antenna rounds 16 8 2 1 0; own clock check 0.449/0.395/0.327 ns skew, 0.178/0.135/0.110 ns pin slew (pass)"
run-6fe3bb6,fbg_top,final,0.250,0.00,0.069,,299460,586113,14.0,"sign-off and own checks run by check on this build (runs/fbg_top_port_faults.rst)"
clean-f605ec9,fbg_fiber,final,1.328,0.00,0.064,,88307,645498,64.7,"make signoff in a clean clone of f605ec9; fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31"
clean-f605ec9,fbg_top,route,-0.106,-0.41,-0.098,0 drt,30452,576489,13.8,"8422810's flow files; dc03a7e's netlist"
clean-f605ec9,fbg_top,eco,0.228,0.00,0.014,0 drt,30883,582682,14.0,"3 clock repeaters, 19 balancing buffers added, 6 delay cells removed"
clean-f605ec9,fbg_top,final,0.305,0.00,0.076,,299400,583431,14.0,"fbg_top SIGNOFF FAIL 29 passed: clocks, 3 pins at the typical corner over 150 ps (153.49 ps); strict antenna 22 markers (runs/top_sign_off_7feb58b.rst)"
t52,fbg_top,grt,0.071,0.00,0.051,0,30033,573287,13.7,"f605ec9's RTL with 7feb58b's top flow, 6 threads"
t52,fbg_top,route,-0.040,-0.09,0.007,0 drt,30434,575470,13.8,
t52,fbg_top,eco,0.313,0.00,-0.013,0 drt,30763,580666,13.9,"2 clock repeaters, 58 balancing buffers added, 15 delay cells removed, 181 hold buffers"
t52,fbg_top,final,0.166,0.00,0.066,,299309,582497,14.0,"fbg_top SIGNOFF PASS 29, fbg_top_eco SIGNOFF PASS 30 (with --record); strict antenna no marker; own clock check pass (runs/top_sign_off_7feb58b.rst)"
run-d76be38,fbg_fiber,final,1.328,0.00,0.064,,88307,645498,64.7,"make signoff of d76be38 in a clean worktree, restarted once in the same build; fbg_fiber SIGNOFF PASS 30, fbg_fiber_eco SIGNOFF PASS 31"
run-d76be38,fbg_top,resize,-2.674,-5.07,-0.608,480 grt,26266,508121,12.2,"7feb58b's top flow, 8 threads; u_fiber3 cfg_rdata[12] to u_csr across the die three times"
run-d76be38,fbg_top,cts,-3.002,-5.80,0.043,,29641,586986,14.1,
run-d76be38,fbg_top,grt,0.072,0.00,0.032,0,32513,621153,14.9,"repair at global route mended the zigzag path"
run-d76be38,fbg_top,route,-0.402,-4.41,-0.006,0 drt,32928,623412,14.9,
run-d76be38,fbg_top,eco,0.241,0.00,0.053,0 drt,33453,630999,15.1,"9 clock repeaters, 34 long-net repeaters; antenna rounds 144 8 7 5"
run-d76be38,fbg_top,final,0.257,0.00,0.089,,300232,631836,15.1,"fbg_top SIGNOFF PASS 30, fbg_top_eco SIGNOFF PASS 31; own clock check typ 0.153 ns miss; strict antenna 24 markers at one gate (runs/fbg_top_start_words.rst)"
t53,fbg_top,final,0.257,0.00,0.089,,300232,631836,15.1,"worktree of d76be38 on the clean run of f605ec9's partition; every stage equal to run-d76be38; its sign-off checks by --only gave runs/signoff.csv"
t60,fbg_top,eco,0.261,0.00,0.005,0 drt,33423,630724,15.1,"d983809's routed ECO on the routes of run-d76be38: 10 clock repeaters (one on the east trunk), 34 long-net repeaters; antenna rounds 113 4 3 4 8; 7 gate diodes on 4 nets with the partitions' inputs off their nets, then rounds 2 0"
t60,fbg_top,eco_touchup,0.258,0.00,0.088,0 drt,33479,631574,15.1,"29 balancing buffers added, 79 delay cells removed, 9 drivers relieved; antenna rounds 19 2 0; none without the partitions' inputs"
t60,fbg_top,final,0.258,0.00,0.088,,300185,631574,15.1,"strict antenna no marker (both assemblies); own clock check slow skew 0.650 ns miss (runs/fbg_top_partition_inputs.rst)"
