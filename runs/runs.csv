run,level,rev,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization,record
pnr-01,scrubbird_rast,a,synthesis of RTL 23:11 (LANES 8),placed,-156.5,-7755.8,,0.099 (placement),,150332,0.83,pnr_top_scan_pins.rst
pnr-02,scrubbird_rast,a,synthesis of RTL 23:11 (LANES 8),placed,-3214.9,-44015.7,,0.099 (placement),,,,pnr_strip_regions.rst
pnr-03,scrubbird_rast,a,synthesis of RTL 23:11 (LANES 8),placed,-1531.3,-342122.7,,0.095 (placement),,,,pnr_strip_regions.rst
pnr-04,scrubbird_rast,a,synthesis of RTL 23:11 (LANES 8),placed,-276.1,-15592.7,,0.099 (placement),,,,pnr_strip_regions.rst
pnr-05,rast_engine,a,synthesis of RTL 23:16 (LANES 8),placed,4.6,0.0,,0.100 (placement),,17075,0.511,pnr_drain_crossing.rst
pnr-06,rast_engine,b,synthesis of RTL 23:16 (LANES 8),placed,-13.1,-13.1,,0.099 (placement),,17069,0.530,pnr_drain_crossing.rst
pnr-07,scrubbird_rast,a,synthesis of RTL 23:11 (LANES 8),placed,-401.0,-6300.6,,0.091 (placement),,148742,0.827,pnr_drain_crossing.rst
pnr-08,scrubbird_rast,b,synthesis of RTL 23:11 (LANES 8),placed,-764.2,-3841.8,,0.096 (placement),,144025,0.843,pnr_drain_crossing.rst
pnr-09,rast_engine,a,synthesis of RTL 23:16 (LANES 8),placed,9.3,0.0,,0.099 (placement),,17081,0.511,pnr_first_placement.rst
pnr-10,rast_engine,b,synthesis of RTL 23:16 (LANES 8),placed,-3.7,-3.7,,0.099 (placement),,17089,0.531,pnr_first_placement.rst
pnr-11,scrubbird_rast,a,synthesis of RTL 23:11 (LANES 8),placed,-567.0,-637.8,,0.096 (placement),,148401,0.825,pnr_first_placement.rst
pnr-12,scrubbird_rast,b,synthesis of RTL 23:11 (LANES 8),placed,-535.8,-1574.0,,0.096 (placement),,143458,0.840,pnr_first_placement.rst
pnr-13,rast_engine,a,synthesis of RTL 00:16 (LANES 4),placed,45.0,0.0,,0.100 (placement),,11301,0.509,pnr_lanes4_placement.rst
pnr-14,rast_engine,b,synthesis of RTL 00:16 (LANES 4),placed,56.1,0.0,,0.099 (placement),,11297,0.527,pnr_lanes4_placement.rst
pnr-15,scrubbird_rast,a,synthesis of RTL 00:17 (LANES 4),placed,-498.1,-5040.1,,0.096 (placement),,102910,0.808,pnr_lanes4_placement.rst
pnr-16,scrubbird_rast,b,synthesis of RTL 00:17 (LANES 4),placed,-477.6,-1382.1,,0.097 (placement),,99816,0.826,pnr_lanes4_placement.rst
place-17,rast_engine,a,synthesis at 9db2ffe (LANES 4),placed,45.0,0.0,,0.100 (placement),,11301,0.509,placement_reset_tree.rst
place-18,rast_engine,b,synthesis at 9db2ffe (LANES 4),placed,56.1,0.0,,0.099 (placement),,11297,0.527,placement_reset_tree.rst
place-19,scrubbird_rast,a,synthesis at 9db2ffe (LANES 4),placed,93.4,0.0,,0.096 (placement),,102878,0.81,placement_reset_tree.rst
place-20,scrubbird_rast,b,synthesis at 9db2ffe (LANES 4),placed,-0.6,-0.6,,0.097 (placement),,99811,0.83,placement_reset_tree.rst
route-21,rast_engine,a,synthesis at 375a907 (LANES 4),global route (detailed route stopped: no access to 840 macro pins),30.8,0.0,10.0,0,,11948,0.54,route_macro_pin_access.rst
route-22,rast_engine,a,synthesis at 375a907 (LANES 4),detailed route,29.5,0.0,10.0,0,738,,,route_macro_pin_access.rst
route-23,rast_engine,a,synthesis at 375a907 (LANES 4),detailed route,24.5,0.0,10.1,0,267,,,route_macro_pin_access.rst
route-24,rast_engine,a,synthesis at 375a907 (LANES 4),final (extracted),44.0,0.0,7.8,0,0,11957,0.54,route_macro_pin_access.rst
route-25,rast_engine,a,synthesis at 375a907 (LANES 4),final (extracted),45.9,0.0,7.0,0,0,11958,0.54,route_engine_signoff.rst
route-26,scrubbird_rast,a,synthesis at 375a907 (LANES 4),clock tree,-177.7,-27702.1,-320.1,,,,,route_top_clock.rst
route-27,scrubbird_rast,a,synthesis at 375a907 (LANES 4),clock tree,112.5,0.0,6.3,,,103378,0.81,route_top_clock.rst
route-28,scrubbird_rast,a,synthesis at 375a907 (LANES 4),clock tree,-15.0,-37.7,-21.6,,,103458,0.81,route_top_clock.rst
route-29,scrubbird_rast,a,synthesis at 375a907 (LANES 4),clock tree,81.7,0.0,4.8,,,103426,0.81,route_top_clock.rst
route-30,scrubbird_rast,a,synthesis at 375a907 (LANES 4),global route (overflow),-168.2,-1047.4,9.8,5205,,104322,0.82,route_top_clock.rst
route-31,scrubbird_rast,a,synthesis at 375a907 (LANES 4),global route (overflow),-142.9,-1512.3,10.0,300,,,,route_top_clock.rst
route-32,scrubbird_rast,a,synthesis at 375a907 (LANES 4),global route (overflow),,,,28723,,,,route_top_clock.rst
route-33,rast_engine,b,synthesis at 375a907 (LANES 4),final (extracted),47.0,0.0,8.0,0,0,11962,0.56,route_engine_signoff.rst
route-34,scrubbird_rast,b,synthesis at 375a907 (LANES 4),clock tree,55.7,0.0,4.4,,,,,route_top_clock.rst
route-35,scrubbird_rast,b,synthesis at 375a907 (LANES 4),global route (overflow),-113.1,-578.2,-1.5,4901,,101349,0.84,route_top_clock.rst
route-36,scrubbird_rast,a,trial (a81f883 RTL),global route (overflow),,,,8733,,,,route_top_strip.rst
route-37,scrubbird_rast,a,trial (a81f883 RTL),global route (overflow),,,,16567,,,,route_top_strip.rst
route-38,scrubbird_rast,a,trial (output-stage clock gate),global route (overflow),,,,15039,,,,route_top_strip.rst
route-39,scrubbird_rast,a,trial (output-stage clock gate),global route (overflow),,,,10007,,,,route_top_strip.rst
route-40,scrubbird_rast,a,trial (output-stage clock gate),global route (overflow),,,,9208,,,,route_top_strip.rst
route-41,scrubbird_rast,a,trial (merge head register),global route (overflow),,,,995,,,,route_top_strip.rst
route-42,scrubbird_rast,a,trial (merge head register),global route (overflow),40.0,0.0,0.5,852,,,,route_top_strip.rst
route-43,scrubbird_rast,a,trial (merge head register),global route (overflow),71.9,0.0,3.7,790,,,,route_top_strip.rst
route-44,scrubbird_rast,a,trial (merge head register),global route (overflow),-147.0,-264.7,-12.1,982,,,,route_top_strip.rst
route-45,scrubbird_rast,a,trial (merge head register),global route (overflow),-85.4,-3059.6,-19.6,656,,,,route_top_strip.rst
route-46,scrubbird_rast,a,trial (merge head register),global route (overflow),27.9,0.0,-19.6,16,,,,route_top_strip.rst
route-47,scrubbird_rast,b,trial (merge head register),global route (overflow),,,,32222,,,,route_top_strip.rst
route-48,scrubbird_rast,a,trial (merge head register),global route (overflow),88.1,0.0,7.7,6,,,,route_top_strip.rst
route-49,scrubbird_rast,a,trial (merge head register),global route,32.3,0.0,7.7,0,,,,route_top_strip.rst
route-50,scrubbird_rast,a,trial (merge head register),global route,92.1,0.0,8.1,0,,,,route_top_strip.rst
route-51,scrubbird_rast,a,synthesis at 5223b1f,final (extracted),28.7,0.0,9.3,12 (at most 2 tracks),0,104049,0.82,route_top_strip.rst
route-52,scrubbird_rast,b,synthesis at 5223b1f,final (extracted),45.0,0.0,8.9,1 (1 track),0,100454,0.83,route_top_strip.rst
route-53,scrubbird_rast,a,synthesis at 5223b1f,final (extracted),68.2,0.0,9.4,0,0,103418,0.81,route_top_strip.rst
route-54,scrubbird_rast,a,synthesis at 5223b1f (flow f972a6d),final (extracted),33.6,0.0,9.8,1 (1 track),0,103469,0.81,route_top_signoff.rst
route-55,scrubbird_rast,b,synthesis at 5223b1f (flow f972a6d),final (extracted),73.2,0.0,9.6,1 (1 track),0,100416,0.83,route_top_signoff.rst
route-56,scrubbird_rast,b,synthesis at 5223b1f (ECO with slew repair),final (extracted),73.4,0.0,9.6,1 (1 track),0,,,route_top_signoff.rst
route-57,rast_engine,a,synthesis at 5223b1f (flow 4cfcad7),final (extracted),46.1,0.0,7.0,0,0,11958,0.54,closure_signoff.rst
route-58,rast_engine,b,synthesis at 5223b1f (flow 4cfcad7),final (extracted),47.0,0.0,8.0,0,0,11962,0.56,closure_signoff.rst
route-59,scrubbird_rast,a,synthesis at 5223b1f (flow 4cfcad7),final (extracted),75.8,0.0,9.0,0,0,103372,0.81,closure_signoff.rst
route-60,scrubbird_rast,b,synthesis at 5223b1f (flow 4cfcad7),final (extracted),47.6,0.0,9.3,0,0,100352,0.83,closure_signoff.rst
route-61,scrubbird_rast,a,synthesis at 5223b1f (port nets held; ECO slew margin),final (extracted),55.4,0.0,9.1,0,0,,,closure_signoff.rst
route-62,scrubbird_rast,b,synthesis at 5223b1f (port nets held; ECO slew margin),final (extracted),43.9,0.0,9.6,0,0,,,closure_signoff.rst
route-63,scrubbird_rast,a,synthesis at 5223b1f (ECO with scan_en's case lifted),final (extracted),56.0,0.0,9.1,0,0,103375,0.81,closure_signoff.rst
route-64,scrubbird_rast,b,synthesis at 5223b1f (ECO with scan_en's case lifted),final (extracted),43.9,0.0,9.6,0,0,100353,0.83,closure_signoff.rst
route-65,rast_engine,a,synthesis at 5223b1f (clean run at fccc85b),final (extracted),46.1,0.0,7.0,0,0,11958,0.54,closure_signoff.rst
route-66,rast_engine,b,synthesis at 5223b1f (clean run at fccc85b),final (extracted),47.0,0.0,8.0,0,0,11962,0.56,closure_signoff.rst
route-67,scrubbird_rast,a,synthesis at 5223b1f (clean run at fccc85b),final (extracted),56.0,0.0,9.1,0,0,103375,0.81,closure_signoff.rst
route-68,scrubbird_rast,b,synthesis at 5223b1f (clean run at fccc85b),final (extracted),43.9,0.0,9.6,0,0,100353,0.83,closure_signoff.rst
hold-01,scrubbird_rast,a,synthesis at 5223b1f (1e79cdb),final (extracted),80.5,0.0,7.0,0,0,103224,0.81,hold_top_level.rst
hold-02,scrubbird_rast,b,synthesis at 5223b1f (1e79cdb),final (extracted),48.0,0.0,7.2,0,0,100154,0.83,hold_top_level.rst
route-69,rast_engine,a,synthesis at 5223b1f (record run at 7082470),final (extracted),30.3,0.0,6.3,0,0,11508,0.52,release_1_1.rst
route-70,rast_engine,b,synthesis at 5223b1f (record run at 7082470),final (extracted),34.7,0.0,6.7,0,0,11548,0.54,release_1_1.rst
route-71,scrubbird_rast,a,synthesis at 5223b1f (record run at 7082470),final (extracted),89.3,0.0,7.2,0,0,103211,0.81,release_1_1.rst
route-72,scrubbird_rast,b,synthesis at 5223b1f (record run at 7082470),final (extracted),31.3,0.0,7.1,1,0,100189,0.83,release_1_1.rst
route-73,rast_engine,a,synthesis at 5223b1f (83f7ac6),final (extracted),57.4,0.0,6.9,0,0,11502,0.52,engine_repair_release_1_2.rst
route-74,rast_engine,b,synthesis at 5223b1f (83f7ac6),final (extracted),60.7,0.0,3.6,0,0,11497,0.54,engine_repair_release_1_2.rst
route-75,scrubbird_rast,a,synthesis at 5223b1f (2611a47 on release 1.1's engine),final (extracted),47.4,0.0,7.1,1,0,,,block_release_1_2.rst
route-76,scrubbird_rast,b,synthesis at 5223b1f (2611a47 on release 1.1's engine),final (extracted),35.8,0.0,7.1,0,0,,,block_release_1_2.rst
route-77,scrubbird_rast,a,synthesis at 5223b1f (e0c72e2 on release 1.1's engine),final (extracted),102.6,0.0,7.2,0,0,,,block_release_1_2.rst
route-78,scrubbird_rast,b,synthesis at 5223b1f (e0c72e2 on release 1.1's engine),final (extracted),108.0,0.0,7.1,0,0,,,block_release_1_2.rst
route-79,scrubbird_rast,a,synthesis at 5223b1f (f7c9b02),final (extracted),80.1,0.0,7.0,0,0,,,block_release_1_2.rst
route-80,scrubbird_rast,b,synthesis at 5223b1f (f7c9b02),final (extracted),37.4,0.0,7.1,0,0,,,block_release_1_2.rst
route-81,rast_engine,a,synthesis at 5223b1f (5887973),final (extracted),59.2,0.0,7.0,0,0,11507,0.52,engine_repair_release_1_2.rst
route-82,rast_engine,b,synthesis at 5223b1f (5887973),final (extracted),57.8,0.0,6.4,0,0,11515,0.54,engine_repair_release_1_2.rst
route-83,scrubbird_rast,a,synthesis at 5223b1f (5887973),final (extracted),106.9,0.0,7.1,0,0,103200,0.81,block_release_1_2.rst
route-84,scrubbird_rast,b,synthesis at 5223b1f (5887973),final (extracted),46.4,0.0,7.1,0,0,100176,0.83,block_release_1_2.rst
route-85,scrubbird_rast,a,synthesis at 5223b1f (9e1aebe),final (extracted),99.1,0.0,7.2,0,0,,,release_1_2.rst
route-86,scrubbird_rast,b,synthesis at 5223b1f (9e1aebe),final (extracted),72.3,0.0,7.1,0,0,,,release_1_2.rst
route-87,scrubbird_rast,a,synthesis at 5223b1f (f9d4339),final (extracted),96.8,0.0,7.0,0,0,,,release_1_2.rst
route-88,scrubbird_rast,b,synthesis at 5223b1f (f9d4339),final (extracted),63.5,0.0,7.1,0,0,,,release_1_2.rst
route-89,rast_engine,a,synthesis at 5223b1f (record run at db048b6),final (extracted),59.2,0.0,7.0,0,0,,,release_1_2_signoff.rst
route-90,rast_engine,b,synthesis at 5223b1f (record run at db048b6),final (extracted),57.8,0.0,6.4,0,0,,,release_1_2_signoff.rst
route-91,scrubbird_rast,a,synthesis at 5223b1f (record run at db048b6),final (extracted),96.8,0.0,7.0,0,0,,,release_1_2_signoff.rst
route-92,scrubbird_rast,b,synthesis at 5223b1f (record run at db048b6),final (extracted),63.5,0.0,7.1,0,0,,,release_1_2_signoff.rst
route-93,scrubbird_rast,b,synthesis at 5223b1f (db048b6; estimates from the extraction rules at global routing only),final (extracted),61.1,0.0,7.0,0,0,,,release_1_2_signoff.rst
route-94,scrubbird_rast,a,synthesis at 5223b1f (6a2b09a),final (extracted),88.7,0.0,7.0,0,0,,,release_1_2_signoff.rst
route-95,scrubbird_rast,b,synthesis at 5223b1f (6a2b09a),final (extracted),86.0,0.0,6.9,0,0,,,release_1_2_signoff.rst
route-96,scrubbird_rast,a,synthesis at f892b97 (merge queues of 16 beats; skids and merges in the strip),global placement (stopped: slice at 124%),,,,,,,,pixel_port_rate.rst
route-97,scrubbird_rast,a,synthesis at f892b97 (skids in the channel),global route (stopped),13.8,0.0,4.1,1217,,,,pixel_port_rate.rst
route-98,scrubbird_rast,a,synthesis at f892b97 (skid heads buffered at both ends; clock gate copies per slice),global route (stopped),75.1,0.0,-21.6,175,,,,pixel_port_rate.rst
route-99,scrubbird_rast,a,synthesis at f892b97 (HB2 drain buffers; skid control placed three ways),global route (stopped),,,,17 to 1443,,,,pixel_port_rate.rst
route-100,scrubbird_rast,a,synthesis with three-slot skids,final (extracted),39.4,0.0,4.3,31,0,,,pixel_port_rate.rst
route-100,scrubbird_rast,b,synthesis with three-slot skids,final (extracted),17.8,0.0,6.6,11,0,,,pixel_port_rate.rst
route-101,scrubbird_rast,a,synthesis with three-slot skids (HB4 drain buffers),final (extracted),6.2,0.0,,69,0,,,pixel_port_rate.rst
route-102,scrubbird_rast,a,synthesis with three-slot skids (BUFx4f at the skid heads),global route (stopped),94.5,0.0,5.1,119,,,,pixel_port_rate.rst
route-102,scrubbird_rast,b,synthesis with three-slot skids (BUFx4f at the skid heads),final (extracted),-21.7,-53.8,6.9,22,0,,,pixel_port_rate.rst
route-104,scrubbird_rast,a,synthesis with three-slot skids (150 tracks allowed),final (extracted),22.6,0.0,2.5,119,0,,,pixel_port_rate.rst
route-105,scrubbird_rast,a,synthesis with three-slot skids (ECO without edge cures),final (extracted),108.1,0.0,2.4,119,0,,,pixel_port_rate.rst
route-105,scrubbird_rast,b,synthesis with three-slot skids (ECO without edge cures),final (extracted),94.2,0.0,7.1,22,0,,,pixel_port_rate.rst
route-106,scrubbird_rast,a,synthesis with three-slot skids (f4e07e3),final (extracted),86.7,0.0,7.0,49,0,,,pixel_port_rate.rst
route-106,scrubbird_rast,b,synthesis with three-slot skids (f4e07e3),final (extracted),70.3,0.0,4.0,11,0,,,pixel_port_rate.rst
route-107,scrubbird_rast,a,synthesis with three-slot skids (533c737),final (extracted),87.0,0.0,6.8,49,0,,,pixel_port_rate.rst
route-107,scrubbird_rast,b,synthesis with three-slot skids (533c737),final (extracted),70.5,0.0,7.0,11,0,,,pixel_port_rate.rst
route-108,scrubbird_rast,a,synthesis with the full-queue grant (1ab904e),final (extracted),74.7,0.0,6.8,,0,,,pixel_port_pairs.rst
route-108,scrubbird_rast,b,synthesis with the full-queue grant (1ab904e),final (extracted),98.2,0.0,-2.5,,0,,,pixel_port_pairs.rst
route-109,scrubbird_rast,a,synthesis with the full-queue grant (cbe0fec),final (extracted),69.2,0.0,6.8,,0,,,pixel_port_pairs.rst
route-109,scrubbird_rast,b,synthesis with the full-queue grant (cbe0fec),final (extracted),113.3,0.0,-3.9,,0,,,pixel_port_pairs.rst
route-110,scrubbird_rast,a,synthesis with 18-beat merge queues (16c8daa),final (extracted),81.2,0.0,7.1,149,0,,,pixel_port_pairs.rst
route-110,scrubbird_rast,b,synthesis with 18-beat merge queues (16c8daa),final (extracted),47.6,0.0,7.1,20,0,,,pixel_port_pairs.rst
route-111,scrubbird_rast,b,synthesis with 18-beat merge queues (drain delay in the ECO),final (extracted),47.9,0.0,5.8,20,0,,,pixel_port_pairs.rst
route-112,scrubbird_rast,b,synthesis with 18-beat merge queues (drain delay at global routing and in the ECO),final (extracted),24.7,0.0,2.3,21,0,,,pixel_port_pairs.rst
