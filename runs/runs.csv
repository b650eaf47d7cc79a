run,level,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth-1,pcl_slice,3,synthesis,-0.066,-1.720,,,,8053.1,15776,synthesis_lanes.rst
synth-1,malinau_pcl,3,synthesis,0.054,0.000,,,,15113.2,13595,synthesis_lanes.rst
synth-1-lanes2,pcl_slice,2,synthesis,-0.049,-3.392,,,,7466.9,12013,synthesis_lanes.rst
synth-1-lanes2,malinau_pcl,2,synthesis,0.054,0.000,,,,15113.2,13595,synthesis_lanes.rst
place-1,pcl_slice,3,global placement,0.0528,0.000,,,,8677,17417,first_placement.rst
place-1,pcl_slice,3,detailed placement,0.0537,0.000,,,,8677,17418,first_placement.rst
place-1,malinau_pcl,3,global placement,-0.1140,-2.328,,,,84017,19795,first_placement.rst
place-1,malinau_pcl,3,detailed placement,-0.0749,-1.227,,,,84021,19852,first_placement.rst
place-2,pcl_slice,3,global placement,0.0279,0.000,,,,8730,17986,top_timing_fix.rst
place-2,pcl_slice,3,detailed placement,0.0365,0.000,,,,8730,17986,top_timing_fix.rst
place-2-before,malinau_pcl,3,global placement,-0.1382,-2.626,,,,,,top_timing_fix.rst
place-2-before,malinau_pcl,3,detailed placement,-0.1845,-1.837,,,,,,top_timing_fix.rst
place-2,malinau_pcl,3,global placement,0.0063,0.000,,,,84885,24112,top_timing_fix.rst
place-2,malinau_pcl,3,detailed placement,0.0365,0.000,,,,84885,24112,top_timing_fix.rst
cts-1,pcl_slice,3,clock tree,0.0149,0.000,-0.0337,,,8783,18286,slice_clock_tree_and_routing.rst
cts-1,pcl_slice,3,hold repair,0.0081,0.000,0.0041,,,8825,18843,slice_clock_tree_and_routing.rst
cts-1,pcl_slice,3,global route,0.0014,0.000,0.0039,0,,8825,18843,slice_clock_tree_and_routing.rst
cts-1,pcl_slice,3,detailed route,-0.0035,-0.013,0.0025,0,2,8825,18843,slice_clock_tree_and_routing.rst
cts-2,pcl_slice,3,detailed placement,0.0262,0.000,,,,,,slice_routing_fix.rst
cts-2,pcl_slice,3,hold repair,0.0005,0.000,0.0046,,,,,slice_routing_fix.rst
cts-2,pcl_slice,3,global route,0.0011,0.000,0.0034,0,,,,slice_routing_fix.rst
cts-2,pcl_slice,3,detailed route,0.0125,0.000,-0.0019,0,0,8862,,slice_routing_fix.rst
place-3,pcl_slice,3,global placement,0.0212,0.000,,,,8768,18230,placement_after_fixes.rst
place-3,pcl_slice,3,detailed placement,0.0262,0.000,,,,8768,18230,placement_after_fixes.rst
place-3,malinau_pcl,3,global placement,-0.0257,-0.253,,,,85249,24234,placement_after_fixes.rst
place-3,malinau_pcl,3,detailed placement,-0.0115,-0.180,,,,85249,24234,placement_after_fixes.rst
route-signoff-1,pcl_slice,3,sign-off of the routed database,0.0270,0.000,-0.0029,0,0,8862,,slice_signoff.rst
eco-1,pcl_slice,3,routed ECO at FF alone,-0.0080,-0.051,0.0121,,0,8931,,slice_signoff.rst
eco-2,pcl_slice,3,routed ECO at SS and FF,0.0093,0.000,0.0121,,0,8932,19994,slice_signoff.rst
signoff-1,pcl_slice,3,sign-off of the final database,0.0161,0.000,0.0109,,0,8932,19994,slice_signoff.rst
top-1,malinau_pcl,3,clock tree,0.0392,0.000,-0.0412,,,85152,23078,top_clock_tree_and_routing.rst
top-1,malinau_pcl,3,hold repair,0.0300,0.000,0.0040,,,85210,23842,top_clock_tree_and_routing.rst
top-1,malinau_pcl,3,global route,-0.0255,-0.046,-0.0229,107,,85707,28199,top_clock_tree_and_routing.rst
top-1,malinau_pcl,3,detailed route,0.0237,0.000,,,0,85707,28199,top_clock_tree_and_routing.rst
top-1,malinau_pcl,3,route eco,0.0121,0.000,0.0100,,0,85806,29497,top_clock_tree_and_routing.rst
top-1,malinau_pcl,3,signoff,0.0172,0.000,0.0091,,0,,29497,top_clock_tree_and_routing.rst
top-2,malinau_pcl,3,clock tree,0.0438,0.000,-0.0509,,,85167,22968,top_clock_tree_and_routing.rst
top-2,malinau_pcl,3,hold repair,,,0.0015,,,85235,23867,top_clock_tree_and_routing.rst
top-2,malinau_pcl,3,global route,0.0407,0.000,,88,,85327,23959,top_clock_tree_and_routing.rst
top-2,malinau_pcl,3,detailed route,0.0569,0.000,,,0,85327,23959,top_clock_tree_and_routing.rst
top-2,malinau_pcl,3,route eco,0.0568,0.000,0.0110,,0,85403,24985,top_clock_tree_and_routing.rst
top-2,malinau_pcl,3,signoff,0.0691,0.000,0.0098,,0,,24985,top_clock_tree_and_routing.rst
top-3,malinau_pcl,3,global route,-0.0474,-0.207,-0.0076,326,,,,release_signoff.rst
top-3,malinau_pcl,3,detailed route,0.0049,0.000,0.0111,,0,,,release_signoff.rst
top-3,malinau_pcl,3,route eco,0.0032,0.000,0.0107,,0,85738,,release_signoff.rst
release-1,pcl_slice,3,sign-off of the final database,0.0161,0.000,0.0109,,0,8932,19994,release_signoff.rst
release-1,malinau_pcl,3,sign-off of the final database,0.0134,0.000,0.0104,,0,85738,28767,release_signoff.rst
closure-1,malinau_pcl,3,global route,-0.0241,-0.102,-0.0780,320,,,,top_closure.rst
closure-1,malinau_pcl,3,detailed route,0.0151,0.000,-0.0310,,0,85757,,top_closure.rst
closure-1,malinau_pcl,3,route eco hold (FF),0.2204,0.000,-0.0571,,13,85874,,top_closure.rst
closure-2,malinau_pcl,3,hold on global routes (FF),0.2098,0.000,-0.0091,1900,,,,top_closure.rst
closure-2,malinau_pcl,3,detailed route,-0.0441,-0.094,0.0062,,0,,,top_closure.rst
closure-2,malinau_pcl,3,route eco hold (FF),0.2187,0.000,0.0093,,0,,,top_closure.rst
closure-2,malinau_pcl,3,route eco setup (SS),-0.0446,-0.097,0.0205,,0,,,top_closure.rst
closure-3,malinau_pcl,3,hold on global routes (FF),0.1681,0.000,0.0094,1003,,,,top_closure.rst
closure-3,malinau_pcl,3,detailed route,-0.2298,-2.434,-0.0631,,0,,,top_closure.rst
closure-3,malinau_pcl,3,route eco setup (SS),-0.2299,-2.454,0.0265,,0,,,top_closure.rst
closure-5,malinau_pcl,3,detailed route,0.0001,0.000,-0.0628,,0,,,top_closure.rst
closure-5,malinau_pcl,3,route eco hold (FF),0.2178,0.000,0.0099,,0,,,top_closure.rst
closure-5,malinau_pcl,3,route eco setup (SS),-0.0699,-0.188,0.0262,,0,,,top_closure.rst
closure-6,malinau_pcl,3,detailed route,-0.0062,-0.006,-0.0627,,0,,,top_closure.rst
closure-6,malinau_pcl,3,route eco hold (FF),0.2141,0.000,0.0104,,0,,,top_closure.rst
closure-6,malinau_pcl,3,route eco setup (SS),-0.0166,-0.023,0.0245,,0,,,top_closure.rst
closure-7,malinau_pcl,3,route eco hold (FF),0.2008,0.000,0.0104,,0,,,top_closure.rst
closure-7,malinau_pcl,3,route eco setup (SS),-0.0066,-0.007,0.0230,,0,,,top_closure.rst
closure-7,malinau_pcl,3,sign-off slack and drop,0.0046,0.000,-0.0054,,,,,top_closure.rst
closure-8,malinau_pcl,3,detailed route,-0.0111,-0.011,-0.0628,,0,,,top_closure.rst
closure-8,malinau_pcl,3,route eco hold (FF),0.2018,0.000,0.0097,,0,,,top_closure.rst
closure-8,malinau_pcl,3,route eco setup (SS),-0.0124,-0.012,0.0266,,0,,,top_closure.rst
closure-8,malinau_pcl,3,sign-off slack,-0.0049,-0.005,-0.0053,,,,,top_closure.rst
closure-9,malinau_pcl,3,route eco setup (SS),-0.0040,-0.004,0.0253,,0,,,top_closure.rst
closure-9,malinau_pcl,3,sign-off slack,0.0034,0.000,-0.0065,,,,,top_closure.rst
closure-10,malinau_pcl,3,route eco setup (SS),-0.0031,-0.003,0.0276,,0,,,top_closure.rst
closure-10,malinau_pcl,3,sign-off slack,0.0048,0.000,-0.0042,,,,,top_closure.rst
closure-11,malinau_pcl,3,route eco setup (SS),-0.0042,-0.004,0.0262,,0,,,top_closure.rst
closure-11,malinau_pcl,3,route eco hold (FF),0.2098,0.000,0.0129,,0,,,top_closure.rst
release-1.0,pcl_slice,3,sign-off of the final database,0.0161,0.000,0.0109,,0,8932,19994,release_1_0.rst
release-1.0,malinau_pcl,3,route eco setup (SS),-0.0042,-0.004,0.0262,,0,,,release_1_0.rst
release-1.0,malinau_pcl,3,route eco hold (FF),0.2098,0.000,0.0129,,0,,,release_1_0.rst
release-1.0,malinau_pcl,3,sign-off of the final database,0.0030,0.000,0.0128,,0,86128,32086,release_1_0.rst
skew-1,malinau_pcl,3,route eco (SS),-0.0057,-0.006,0.0330,,0,,,top_closure.rst
skew-1,malinau_pcl,3,route eco (FF),0.2039,0.000,0.0121,,0,,,top_closure.rst
skew-2,malinau_pcl,3,route eco (SS),0.0092,0.000,0.0274,,0,,,top_closure.rst
skew-2,malinau_pcl,3,route eco (FF),0.2021,0.000,0.0121,,0,,,top_closure.rst
skew-2,malinau_pcl,3,sign-off slack,0.0143,0.000,0.0106,,,,,top_closure.rst
skew-3,malinau_pcl,3,route eco (SS),0.0072,0.000,0.0400,,0,,,top_closure.rst
skew-3,malinau_pcl,3,route eco (FF),0.1984,0.000,0.0148,,0,,,top_closure.rst
skew-3,malinau_pcl,3,sign-off slack,0.0127,0.000,0.0131,,,,,top_closure.rst
release-1.1,pcl_slice,3,sign-off of the final database,0.0161,0.000,0.0109,,0,8932,19994,release_1_1.rst
release-1.1,malinau_pcl,3,route eco (SS),0.0072,0.000,0.0400,,0,,,release_1_1.rst
release-1.1,malinau_pcl,3,route eco (FF),0.1984,0.000,0.0148,,0,,,release_1_1.rst
release-1.1,malinau_pcl,3,sign-off of the final database,0.0127,0.000,0.0131,,0,,30393,release_1_1.rst
eco-1,malinau_pcl,3,functional ECO on the final database,,,,,0,,30398,eco_intake_stalls.rst
release-1.2,pcl_slice,3,sign-off of the final database,0.0161,0.000,0.0109,,0,8932,19994,release_1_2.rst
release-1.2,malinau_pcl,3,sign-off of the final database,0.0127,0.000,0.0131,,0,,30393,release_1_2.rst
release-1.2,malinau_pcl_eco,3,sign-off of the ECO'd database,0.0125,0.000,0.0131,,0,,30398,release_1_2.rst
recover-0,malinau_pcl,3,global placement,-0.0569,-0.360,,,,85180,23563,buffer_recovery.rst
recover-0,malinau_pcl,3,detailed placement,-0.0447,-0.167,,,,85184,23623,buffer_recovery.rst
recover-0,malinau_pcl,3,clock tree,0.0380,0.000,-0.0641,,,85224,23186,buffer_recovery.rst
recover-0,malinau_pcl,3,hold repair (FF),0.0343,0.000,-0.0009,,,85252,23538,buffer_recovery.rst
recover-0,malinau_pcl,3,global route,0.0420,0.000,-0.0087,66,,85340,23537,buffer_recovery.rst
recover-0,malinau_pcl,3,hold on global routes (FF),0.2275,0.000,-0.0147,,,85501,25117,buffer_recovery.rst
recover-0,malinau_pcl,3,detailed route,0.0475,0.000,0.0009,,0,85501,25117,buffer_recovery.rst
recover-0,malinau_pcl,3,route eco (SS),0.0373,0.000,0.0346,,0,,,buffer_recovery.rst
recover-0,malinau_pcl,3,route eco (FF),0.2180,0.000,0.0135,,0,85608,26171,buffer_recovery.rst
recover-e1,malinau_pcl,3,global route (full repair on release-1.2's tree),-0.0275,-0.117,,1207,,,27689,buffer_recovery.rst
recover-e1,malinau_pcl,3,global route (sized first on release-1.2's tree),0.0193,0.000,,142,,,24323,buffer_recovery.rst
recover-1a,malinau_pcl,3,global route,0.0354,0.000,,61,,85287,23242,buffer_recovery.rst
recover-1b,malinau_pcl,3,global route,0.0217,0.000,,76,,85352,23398,buffer_recovery.rst
recover-2,malinau_pcl,3,global placement,0.0146,0.000,,,,85207,23642,buffer_recovery.rst
recover-2,malinau_pcl,3,detailed placement,0.0320,0.000,,,,85211,23710,buffer_recovery.rst
recover-2,malinau_pcl,3,clock tree,0.0557,0.000,-0.0626,,,85201,22979,buffer_recovery.rst
recover-2,malinau_pcl,3,hold repair (FF),0.0456,0.000,0.0040,,,85224,23278,buffer_recovery.rst
recover-2,malinau_pcl,3,global route,0.0345,0.000,-0.0115,74,,85280,23278,buffer_recovery.rst
recover-2,malinau_pcl,3,hold on global routes (FF),0.2119,0.000,-0.0093,,,85439,24839,buffer_recovery.rst
recover-2,malinau_pcl,3,detailed route,0.0419,0.000,0.0147,,0,85439,24839,buffer_recovery.rst
recover-2,malinau_pcl,3,route eco (SS),0.0333,0.000,0.0353,,0,,,buffer_recovery.rst
recover-2,malinau_pcl,3,route eco (FF),0.2022,0.000,0.0122,,0,85554,25979,buffer_recovery.rst
recover-3a,malinau_pcl,3,global route,0.0305,0.000,-0.0094,79,,85312,23507,buffer_recovery.rst
recover-3b,malinau_pcl,3,global route,0.0467,0.000,-0.0060,57,,85275,23350,buffer_recovery.rst
recover-4a,malinau_pcl,3,global route,-0.0269,-0.166,,145,,85559,25543,buffer_recovery.rst
recover-4b,malinau_pcl,3,global route,0.0368,0.000,,33,,85420,24528,buffer_recovery.rst
diagnosis-1.2,pcl_slice,3,diagnosis of the release-1.2 databases,,,,,,,19994,diagnosis_release_1_2.rst
diagnosis-1.2,malinau_pcl_eco,3,diagnosis of the release-1.2 databases,,,,,,,30398,diagnosis_release_1_2.rst
checks-1.3,pcl_slice,3,final database of the flow (flow's reports),0.0130,0.000,0.0116,,0,,19045,scan_checks_release_1_3.rst
checks-1.3,malinau_pcl,3,final database of the flow (flow's reports),0.0234,0.000,0.0133,,0,,25241,scan_checks_release_1_3.rst
release-1.3,pcl_slice,3,sign-off of the final database,0.0199,0.000,0.0119,,0,,19149,release_1_3.rst
release-1.3,malinau_pcl,3,sign-off of the final database,0.0517,0.000,0.0145,,0,,23957,release_1_3.rst
diagnosis-clock-1.3,malinau_pcl,3,clock branches of the release-1.3 databases at SS,,,,,,,23957,clock_branches_release_1_3.rst
clock-eco-1,malinau_pcl,3,sign-off of the final database (clock ECO at 34 ps),0.0753,0.000,0.0144,,0,,23958,clock_eco_release_1_3_1.rst
release-1.3.1,pcl_slice,3,sign-off of the final database,0.0199,0.000,0.0119,,0,,19149,release_1_3_1.rst
release-1.3.1,malinau_pcl,3,sign-off of the final database,0.0753,0.000,0.0144,,0,,23958,release_1_3_1.rst
confirm-1.3.1,pcl_slice,3,sign-off of the final database at fa45a0f,0.0199,0.000,0.0119,,0,,19149,release_1_3_1.rst
confirm-1.3.1,malinau_pcl,3,sign-off of the final database at fa45a0f,0.0753,0.000,0.0144,,0,,23958,release_1_3_1.rst
eco-bench-1,malinau_pcl_eco,3,patched bench under sign-off (bench mutants coverage) at f4f3984,,,,,,,,eco_credit_slots_bench.rst
eco-1,malinau_pcl_eco,3,sign-off of the ECO'd top (spares reconnected; 13 nets rerouted),0.0385,0.000,0.0144,,0,,23958,eco_credit_slots.rst
release-1.4,pcl_slice,3,sign-off of the final database (release 1.3.1's),0.0199,0.000,0.0119,,0,,19149,release_1_4.rst
release-1.4,malinau_pcl,3,sign-off of release 1.3.1's top rebuilt from the frozen sources,0.0753,0.000,0.0144,,0,,23958,release_1_4.rst
release-1.4,malinau_pcl_eco,3,sign-off of the ECO'd top (4 spares used; 13 nets rerouted),0.0385,0.000,0.0144,,0,,23958,release_1_4.rst
trial20,pcl_slice,3,placement (ideal clocks),0.0070,0.000,,,,,,trial_1_3_ghz.rst
trial20,malinau_pcl,3,placement (ideal clocks),-0.0212,-0.021,,,,,,trial_1_3_ghz.rst
trial20,pcl_slice,3,final database (flow's extraction),-0.0470,-0.682,,,,,,trial_1_3_ghz.rst
trial20,malinau_pcl,3,final database (flow's extraction),-0.0150,-0.076,,,,,,trial_1_3_ghz.rst
trial20,hierarchy,3,flat timing of the final databases,-0.0245,-0.234,,,,,,trial_1_3_ghz.rst
closure20-1,hierarchy,3,flat timing of the final databases,-0.0058,-0.012,0.0120,,,,,closure_1_3_ghz.rst
closure20-2,hierarchy,3,flat timing of the final databases,-0.0118,-0.022,0.0130,,,,,closure_1_3_ghz.rst
closure20-3,hierarchy,3,flat timing of the final databases,-0.0007,-0.001,0.0137,,,,,closure_1_3_ghz.rst
closure20-4,hierarchy,3,flat timing of the final databases,0.0001,0.000,0.0137,,,,,closure_1_3_ghz.rst
closure20-5,hierarchy,3,flat timing of the final databases,0.0218,0.000,0.0114,,,,,closure_1_3_ghz.rst
closure20-6,hierarchy,3,flat timing of the final databases,0.0152,0.000,0.0102,,,,,closure_1_3_ghz.rst
closure20-10,hierarchy,3,flat timing of the final databases,0.0152,0.000,0.0102,,,,,closure_1_3_ghz.rst
closure20-10b,hierarchy,3,flat timing of the final databases,-0.1011,-0.236,0.0079,,,,,closure_1_3_ghz.rst
closure20-11,hierarchy,3,flat timing of the final databases,0.0152,0.000,0.0137,,,,,closure_1_3_ghz.rst
closure20-12,hierarchy,3,flat timing of the final databases,0.0152,0.000,0.0142,,,,,closure_1_3_ghz.rst
closure20-14,hierarchy,3,flat timing of the final databases,0.0152,0.000,0.0132,,,,,closure_1_3_ghz.rst
closure20-15,hierarchy,3,flat timing of the final databases,0.0114,0.000,0.0110,,,,,closure_1_3_ghz.rst
release-2.0,pcl_slice,3,sign-off of the final database,0.0103,0.000,0.0146,,0,,20234,release_2_0.rst
release-2.0,malinau_pcl,3,sign-off of the final database,0.0362,0.000,0.0139,,0,,23821,release_2_0.rst
release-2.0,hierarchy,3,flat timing of the sign-off runs (make checks),0.0239,0.000,0.0139,,,,104757,release_2_0.rst
trial4k-1,malinau_pcl_4k,3,detailed placement (ideal clocks),-0.349,-30.377,,,,,,trial_4k.rst
trial4k-1,malinau_pcl_4k,3,global route,-0.143,-10.965,,43250,,,,trial_4k.rst
trial4k-2,malinau_pcl_4k,3,detailed placement (ideal clocks),-0.203,-6.993,,,,,,trial_4k.rst
trial4k-2,malinau_pcl_4k,3,global route,-0.026,-0.067,-0.0002,3431,,,,trial_4k.rst
trial4k-2,malinau_pcl_4k,3,route ECO,0.0006,0.000,0.0136,,0,,,trial_4k.rst
trial4k-2,malinau_pcl_4k,3,sign-off timing and layout,-0.0161,-0.034,-0.0001,,0,,34266,trial_4k.rst
trial4k-3,malinau_pcl_4k,3,global route,0.0211,0.000,0.0018,3922,,,,trial_4k.rst
trial4k-3,malinau_pcl_4k,3,route ECO,0.0288,0.000,0.0126,,0,,,trial_4k.rst
trial4k-3,malinau_pcl_4k,3,sign-off timing and layout,0.0224,0.000,0.0127,,0,5196.9,33899,trial_4k.rst
trial4k-3,hierarchy 4K,3,flat timing of the sign-off runs (make flat-timing-top4k),0.0246,0.000,0.0127,,,,,trial_4k.rst
rc30-1,pcl_slice,3,sign-off,0.0103,0.000,0.0146,,0,3294.7,20234,release_3_0.rst
rc30-1,malinau_pcl,3,sign-off,0.0362,0.000,0.0139,,0,3730.7,23821,release_3_0.rst
rc30-1,malinau_pcl_4k,3,sign-off,0.0224,0.000,0.0127,,0,5196.9,33899,release_3_0.rst
rc30-1,hierarchy 4K,3,flat timing of the sign-off runs (make checks-top4k),0.0246,0.000,0.0127,,,,195771,release_3_0.rst
trial4k-4,malinau_pcl_4k,3,route ECO,0.0185,0.000,0.0139,,0,,,closure_4k.rst
trial4k-4,malinau_pcl_4k,3,sign-off timing and layout,0.0254,0.000,0.0137,,0,5169.9,34299,closure_4k.rst
trial4k-4,hierarchy 4K,3,flat timing of the sign-off runs (make flat-timing-top4k),0.0252,0.000,0.0137,,,,,closure_4k.rst
trial4k-5,malinau_pcl_4k,3,route ECO (stopped in its second reroute round),,,,,41,,,closure_4k.rst
trial4k-6,malinau_pcl_4k,3,route ECO,-0.0122,-0.0122,0.0140,,0,,,closure_4k.rst
trial4k-7,malinau_pcl_4k,3,route ECO,0.0185,0.000,0.0139,,0,,,closure_4k.rst
trial4k-7,malinau_pcl_4k,3,sign-off timing and layout,0.0254,0.000,0.0137,,0,5169.9,34299,closure_4k.rst
trial4k-7,hierarchy 4K,3,flat timing of the sign-off runs (make flat-timing-top4k),0.0252,0.000,0.0137,,,,,closure_4k.rst
dev34,malinau_pcl,3,route ECO (first layout of the crossing mend),0.0207,0.000,0.0094,,0,,,crossing_mend.rst
dev34,malinau_pcl_4k,3,route ECO (first layout of the crossing mend),0.0163,0.000,0.0092,,0,,,crossing_mend.rst
dev34,hierarchy 4K,3,flat timing of a development sign-off run (slack electrical clocks),0.0255,0.000,0.0092,,,,,crossing_mend.rst
rc30-2,pcl_slice,3,sign-off,0.0103,0.000,0.0146,,0,3294.7,20234,release_3_0.rst
rc30-2,malinau_pcl,3,sign-off,0.0328,0.000,0.0092,,0,3795.3,24215,release_3_0.rst
rc30-2,malinau_pcl_4k,3,sign-off,0.0281,0.000,0.0092,,0,5131.1,33688,release_3_0.rst
rc30-2,hierarchy 2K,3,flat timing of the sign-off runs (make checks),0.0239,0.000,0.0092,,,,105151,release_3_0.rst
rc30-2,hierarchy 4K,3,flat timing of the sign-off runs (make checks),0.0255,0.000,0.0092,,,,195560,release_3_0.rst
rc31-1,pcl_slice,3,sign-off,0.0103,0.000,0.0146,,0,3294.7,20234,release_3_1.rst
rc31-1,malinau_pcl,3,sign-off (electrical failed on one capacitance pin),0.0373,0.000,0.0097,,0,3848.2,24304,release_3_1.rst
rc31-1,malinau_pcl_4k,3,sign-off,0.0321,0.000,0.0142,,0,5204.8,34532,release_3_1.rst
rc31-2,pcl_slice,3,sign-off,0.0103,0.000,0.0146,,0,3294.7,20234,release_3_1.rst
rc31-2,malinau_pcl,3,sign-off,0.0373,0.000,0.0097,,0,3848.1,24303,release_3_1.rst
rc31-2,malinau_pcl_4k,3,sign-off,0.0321,0.000,0.0142,,0,5204.8,34532,release_3_1.rst
rc31-2,hierarchy 2K,3,flat timing of the sign-off runs (make checks),0.0239,0.000,0.0096,,,,105239,release_3_1.rst
rc31-2,hierarchy 4K,3,flat timing of the sign-off runs (make checks; skew failed),0.0319,0.000,0.0142,,,,196404,release_3_1.rst
rc31-3,malinau_pcl_4k,3,clock ECO (stopped; top's registers 39.7 ps at SS),,,,,,,,release_3_1.rst
rc31-4,malinau_pcl_4k,3,sign-off,0.0089,0.000,0.0050,,0,5114.8,33817,release_3_1.rst
rc31-4,hierarchy 4K,3,flat timing of the sign-off runs (make checks-top4k; setup and FF skew failed),-0.0009,-0.0009,0.0050,,,,195689,release_3_1.rst
rc31-5,malinau_pcl_4k,3,sign-off,0.0170,0.000,0.0050,,0,5114.8,33817,release_3_1.rst
rc31-5,hierarchy 4K,3,flat timing of the sign-off runs (make checks-top4k),0.0082,0.000,0.0050,,,,195689,release_3_1.rst
