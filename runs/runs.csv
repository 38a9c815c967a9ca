run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
rfc_lane_01a,rfc_lane,a32a9d0,grt,18.0,0.0,10.2,98,,7364,45356,queue flush east 15 um up; blocked 8.6 um gap under the staging row congests M6
rfc_lane_01b,rfc_lane,6411e51,grt,23.8,0.0,10.2,108,,7341,45223,queue flush with the south edge; crowd moves to the pins under it
rfc_lane_01c,rfc_lane,6411e51,grt,21.5,0.0,10.4,63,,7448,46311,queue midway at the east edge; only side gaps blocked
rfc_lane_01d,rfc_lane,6411e51,grt,14.5,0.0,10.1,5,,7384,45727,queue channel under the gap between the second and third staging pairs
rfc_lane_02a,rfc_lane,bd4a4c9,cts,-20.5,-117.7,9.1,,,7565,48707,macro clocks on the nearest register leaf: 6189 hold buffers
rfc_lane_02b,rfc_lane,bd4a4c9,cts,-62.4,-3746.7,3.4,,,7612,49214,macro clocks on the launching registers' leaf through BUFx4: 6599 hold buffers
rfc_lane_02c,rfc_lane,bd4a4c9,cts,14.9,0.0,9.7,,,7248,44277,macro clocks from the level above that leaf through BUFx12f: 2587 hold buffers
rfc_lane_03a,rfc_lane,f5017a5,route,,,,5,337,7384,45727,leaf_1 pin column on an M5 track; router stops after 4 rounds
rfc_lane_03b,rfc_lane,f5017a5,route,,,,5,0,7412,45831,pin columns moved a quarter pitch off the track
rfc_lane_04a,rfc_lane,f5017a5,grt,21.1,0.0,10.2,5,,7412,45831,repair of all sizes at once: SLVT 30.8% of cells
rfc_lane_04b,rfc_lane,e5dd0bf,grt,19.6,0.0,10.2,24,,7327,45806,repair a few cells at a time: SLVT 14.6%
rfc_lane_05,rfc_lane,e5dd0bf,place,23.4,0.0,-6.1,,,6835,41140,full flow; SLVT 10.1%
rfc_lane_05,rfc_lane,e5dd0bf,cts,14.2,0.0,10.0,,,7205,44420,tree latency 318 to 332 ps; SLVT 14.8%
rfc_lane_05,rfc_lane,e5dd0bf,grt,17.2,0.0,10.3,28,,7329,45835,route adjustments 0.45/0.35/0.25/0.15/0.15 on M2 to M6
rfc_lane_06,rfc_lane,0648898,grt,19.6,0.0,10.2,24,,7327,45806,platform's 0.25 on M2 to M6; one track over at each edge; SLVT 14.6%
rfc_lane_06,rfc_lane,0648898,route,,,,24,0,7327,45806,detailed route clean
rfc_lane_06,rfc_lane,0648898,final,21.0,0.0,9.4,,0,7327,45806,extracted; sign-off slack and electrical pass (setup +31.3 ps, hold +9.7 ps)
rfc_lane_07,rfc_lane,2de9dd1,grt,19.1,0.0,10.2,63,,7384,46606,band above the queue held to 50% cell density: worse (placed WNS -29.1 ps); dropped
rfc_lane_08,rfc_lane,c103c74,grt,-3.8,-3.8,10.3,29,0,7446,46683,placement density 0.55 in place of 0.62: no fewer overflowing edges and a slower lane; dropped
rfc_lane_09,rfc_lane,9ddbb3c,final,23.4,0.0,9.3,,0,7340,45631,GDS keeps each cell's own layout: kit memories empty as in the stock flow; sign-off M4.S.2 178 -> 0; LVS passes
rfc_lane_10,rfc_lane,9ddbb3c,grt,21.0,0.0,10.2,36,,7340,45631,M5 straps every 2.7 um (old positions kept); overflow 24 -> 36 (30 on M6 at u_stage_1 and u_stage_3)
rfc_lane_10,rfc_lane,9ddbb3c,final,23.4,0.0,9.3,,0,7340,45631,sign-off drop VDD 1.02 -> 0.59% and VSS 1.29 -> 0.45%; sign-off setup +29.2 ps and hold +8.9 ps; SLVT 14.4%
rfc_top_build_f608f9d,rfc_top,f608f9d,grt,-674.7,-626497.8,0.8,0,,18361,136137,clean build as in CI; detailed route 3637 violations after 10 of 64 iterations, stopped
rfc_top_build_2b7236c,rfc_top,2b7236c,grt,-2355.8,-2876658.9,-3600.5,16098,,25013,170193,clean build as in CI with top scan stitched and port strips; scan_en multicycle hold and scan swap dropping regions dominate
rfc_top_05a,rfc_top,-,grt,-420.1,-162303.0,-59.0,7701,,22186,144764,slice at port 1 and constraint fixes; step not committed on its own (in 620cc5b and 1830a66)
rfc_top_05b,rfc_top,-,grt,-456.8,-262339.9,-4065.2,3346,,21757,143428,reset copies and merge strip; chain multicycle counted hold in launch-clock cycles; step not committed on its own
rfc_top_05c,rfc_top,1830a66,grt,-699.4,-412412.7,-127.4,4796,,20723,134790,chain multicycle per capturing clock; detailed route 214 violations after 24 iterations then 1468; stopped
rfc_top_05d,rfc_top,-,grt,-331.2,-55248.3,-97.3,1240,,21717,140774,egress registers in bit zones; committed with run e in 0405622
rfc_top_05e,rfc_top,0405622,grt,-287.6,-79184.5,-44.5,1337,,21508,140096,repeater rows in the lane-row channel and LVT clock tree
rfc_top_05f,rfc_top,f725411,grt,-240.9,-136377.2,-34.1,2013,,22541,147826,slice at port 0 and select copies; setup repair at global route doubled the failing ends
rfc_top_05f3,rfc_top,e8bad8d,final,-292.7,-27511.3,-55.6,2077,0,22429,146786,no setup repair at global route; sign-off setup -314 ps (scan aside) and hold -52 ps on 1011 ends
rfc_top_05g,rfc_top,-,grt,-277.3,-68871.7,-33.3,1769,,22503,147229,f3 with a 50 ps skew bound; not kept
rfc_top_05h,rfc_top,-,final,-284.2,-90124.2,-46.9,1287,0,25775,184368,hold cap 40% and per-lane broadcast source (reverted); sign-off setup -291 ps
rfc_top_05i,rfc_top,18a2ece,final,-166.6,-52071.5,4.8,2120,0,24559,172218,ECO stage repairs hold on extracted wires; sign-off setup -207 ps (TNS -35.4 ns) and hold met at every corner
rfc_top_06l,rfc_top,-,final,-93.3,-49265.2,-0.8,701,0,25351,179344,third broadcast register and ECO setup repair; sign-off setup -115.9 ps on 1434 ends (-77.2 ns); slew 4 pins over
rfc_top_06m,rfc_top,64be6ec,final,-79.5,-3829.8,3.0,1710,0,25398,181814,M8 at 5.4 um and broadcast regions; sign-off setup -104.9 ps on 386 ends (-6.6 ns); drop 1.51% and 1.63%; port skew 59 ps
rfc_top_06n,rfc_top,1292128,final,-65.6,-3651.9,-6.2,1710,0,25431,182083,port register clock leaves set on extracted wires; sign-off setup -100.5 ps on 458 ends (-5.5 ns)
rfc_top_06o,rfc_top,-,final,-844.6,-599550.2,-6.9,1191,0,,190841,region boxes snapped to sites; ECO route from 14229 markers; not kept
rfc_top_06p,rfc_top,4a76b75,final,-65.6,-3651.9,-6.2,1710,0,25431,182083,run n with the overlapping broadcast boxes cut apart in the ECO hook; same netlist as n
rfc_top_07q,rfc_top,98d0c8f,final,-127.2,-13868.2,-5.9,1710,0,27647,209575,port 1's middle slice with one gate per slice; global route hold cap 50%; not kept (branch middle-slice)
rfc_top_07r,rfc_top,dae8177,final,-77.8,-2444.4,4.2,1710,0,25500,183006,run p's routed database with the ECO hook on SS and FF in three rounds; worst port leaf 23.3 ps from the mean
rfc_top_07s,rfc_top,7ff2398,final,-77.2,-4209.3,2.7,1710,0,25534,183030,run r with the skid flags among the hook's leaves; sign-off clocks pass; setup -131.0 ps on 560 ends (-7.2 ns)
rfc_top_08t,rfc_top,d139f38,final,-90.1,-48815.4,-8.5,1710,,25487,181321,run s's routed database with the ECO on OpenROAD's extraction; sign-off setup -111.3 ps on 1539 ends (-40.5 ns); 13013 hold buffers in one ECO round; not kept
rfc_top_08u,rfc_top,1e0229d,final,-73.5,-12254.9,6.6,,,22734,151411,scan chains by clock gate and the ECO on OpenROAD's extraction; sign-off setup -76.0 ps on 515 ends (-6.39 ns)
rfc_top_08v,rfc_top,-,final,-80.0,-25765.7,2.3,,,21855,137468,chains put in gate order after placement; placed WNS -472.8 ps and 21.2% SLVT; not kept
rfc_top_08x,rfc_top,-,final,-101.0,-6940.7,7.4,1255,,21973,138365,output and skid words gated in 16 groups; sign-off setup -106.7 ps on 201 ends (-4.05 ns); the line buffer entry gates' enables worst
rfc_top_08y,rfc_top,-,final,-84.6,-28919.4,0.9,3175,0,21819,137493,entry gates in groups and egress valid and ready in the middle of the pins; sign-off setup -69.6 ps on 780 ends (-12.48 ns); 704 input ports behind the mark multiplexer
rfc_top_08z,rfc_top,79e7e38,final,-54.9,-1586.5,2.5,317,0,22306,141934,ingress mark multiplexer in the second stage; sign-off setup -51.0 ps (reset source to far copies)
rfc_top_08z2,rfc_top,-,final,-42.0,-2036.2,-0.6,317,0,22319,142058,run z with the reset source clocked from a net whose driver leads its leaf by 80 ps (28.5 ps earlier); -35.0 ps on OpenROAD's extraction
rfc_top_08z3,rfc_top,-,final,-31.1,-892.5,-45.3,317,,22376,142584,reset source 97.2 ps earlier; hold -48.8 ps at FF on OpenROAD's extraction; not kept
rfc_top_08z4,rfc_top,-,final,-26.3,-1149.9,-7.7,317,,22379,142625,reset source 36.0 ps earlier; -30.9 ps and hold -13.6 ps on OpenROAD's extraction; not kept
rfc_top_08z5,rfc_top,f533e7a,final,-42.0,-2036.2,-0.6,317,0,22319,142058,run z2 with the rule written out; sign-off setup -34.6 ps on 148 ends (-1.03 ns)
rfc_top_09a,rfc_top,2c54a16+,final,-63.0,-22933.4,-4.2,,219,23911,162139,grid with M8 at 2.0 um and the reset region; M8 pairs too close (router's checker) and the ECO's marker rounds routed every net again twice
rfc_top_09b,rfc_top,2c54a16+,final,-34.9,-25714.8,2.7,635,0,22910,149160,M8 at 1.68 um; two ECO rounds; OpenROAD's extraction -29.1 ps on 1091 ends (hold buffers on lane 1's line outputs and the ingress inputs)
rfc_top_09c,rfc_top,2c54a16+,final,-35.0,-3489.9,8.0,635,0,22812,147729,hold buffers taken out of paths that miss setup; OpenROAD -27.7 ps on 126 ends
rfc_top_09d,rfc_top,2c54a16+,final,-12.6,-2071.7,6.9,635,0,22815,147758,repair at area per period 20 and buffers in round 2; OpenROAD -39.2 ps on 15 ends
rfc_top_09e,rfc_top,2c54a16+,final,-14.9,-2402.5,6.9,635,0,22815,147758,round 2 sizes only; OpenROAD -39.4 ps on 15 ends
rfc_top_09f,rfc_top,af8e60d,final,-14.9,-2413.3,6.9,635,0,22815,147759,a third ECO round; OpenROAD -17.4 ps on 15 ends (-0.12 ns)
rfc_top_09g,rfc_top,af8e60d+,final,-226.9,-49530.5,-1.6,511,0,21559,131027,report middle stage in the broadcast's halfway regions (not committed); hold buffers from eg0_ready to port 0's output gate enables missed setup by 220 ps
rfc_top_09h,rfc_top,af8e60d+,final,-14.8,-2371.2,6.9,635,0,22815,147759,run 09f's third round with buffers allowed; same 18 changes; not kept
rfc_top_09i,rfc_top,d27bcba,final,-43.0,-3860.4,-6.7,635,0,22907,148811,constraints read again on the extracted wires in the ECO; OpenROAD -14.6 ps on 7 ends (-0.06 ns) and hold -3.7 ps at FF on 2 ends; the flow at c6591b6 rebuilds it byte for byte
rfc_top_09j,rfc_top,d27bcba+,eco,,,,635,,,,late port leaves moved up the tree (hook's limit mended): worst port leaf 63.6 ps from the mean against 45.5; stopped
rfc_top_09k,rfc_top,d27bcba+,eco,,,,635,,,,only the gates of late gated port leaves moved up: worst port leaf 63.6 ps; stopped
rfc_top_09l,rfc_top,7af2d76,final,-7.2,-78.8,8.5,672,0,21356,129933,band M5 pairs every 2.7 um; OpenROAD -8.1 ps on 5 ends (-0.01 ns) and hold +8.2 ps at FF; built at 4 threads
rfc_top_09m,rfc_top,7af2d76,final,-7.2,-78.8,8.5,672,0,21356,129933,run 09l at 8 threads: the same DEF byte for byte; the layout of the whole sign-off run
rfc_top_09n,rfc_top,332dbab,final,-3.2,-16.5,8.6,767,0,21330,129681,M9 as three 2.0 um straps a net; ECO clock hook sizes up stages above late port leaves (39; worst leaf 23.9 ps from the mean); last ECO round sizes up 2 launch leaf buffers; OpenROAD extraction +1.8 ps and hold +8.3 ps at FF (without the launch sizing -2.2 ps); the layout of the whole sign-off run
rfc_top_09o,rfc_top,318e6ce,final,-89.1,-9324.5,5.9,947,,22277,140202,run 09n's first ECO with lane report middle stages in the broadcast's halfway regions (uncommitted patch); placement shifted and port 1's skid flag and ingress middle stages missed by up to 89 ps; not kept
rfc_top_09q,rfc_top,282130e+,eco_before,-477.8,-95002.6,-90.0,391,,17803,88694,trial on run 09n's lane views: signal wires estimated on M6 and M7 (set_wire_rc -signal -layers) and no hold repair on estimates; placement read +47.5 ps with 14400 fewer repeaters but global route -194.4 ps before repair and the extracted routed layout -477.8 ps; stopped before the ECO; not kept
rfc_top_09p,rfc_top,282130e+,final,-16.3,-52.6,5.0,553,0,19829,111709,trial on run 09n's lane views: hold repaired in the ECO alone (estimate_hold_repair 0); 1355 ends short at FF on the routed layout and 10385 hold buffers in the first ECO round (28574 hold buffers in run 09n); worst port 1's hop; final report on OpenROAD's extraction
rfc_lane_11a,rfc_lane,ba28ab1,final,-15.9,-1254.4,9.2,50,,7430,47314,RTL without stagger after a commit and the rebudget (outputs 345 ps outside and 65 ps of hold); hold buffers on the ln_data outputs miss setup; no ECO repair
rfc_lane_11b,rfc_lane,6795433,final,4.9,0.0,8.5,50,,7470,47796,lane run 11a with the ECO's setup and hold repair on extracted wires; 89 hold buffers taken out of ln_data paths
rfc_top_12a,rfc_top,eee5d31,final,-77.7,-14062.1,0.5,890,,20348,119432,lane run 11b's views; hold in the ECO alone (3339 ends and 16422 buffers in the first round); split engine grant to pick_version placed at -281.1 ps; port 1's hop chains alternate between spine and channel; not kept
rfc_top_12e,rfc_top,fbbfa74+,eco3_before,-102.3,-19545.2,-0.6,,,21356,131634,run 12a with the hold repairs on estimates back on; stopped after the third ECO round's repair; not kept
rfc_top_12b,rfc_top,fe870ce,final,5.1,0.0,4.9,1231,0,20060,111082,split engine registers the granted report before the version read; placed -238.1 ps and -229.3 ps extracted before the ECO; 14379 hold buffers; the layout of the whole sign-off run
rfc_top_12c,rfc_top,fe870ce+,final,-9.4,-78.1,5.0,1381,,20277,112650,run 12b with a placement hook that moves port 1's hop stages from the channel to the spine where the chain returns there (6 moved); placed -127.0 ps; not kept
rfc_lane_12a,rfc_lane,209ae84,final,6.9,0.0,5.3,19,0,7454,47383,line queue high level 44; the layout of the lane's whole sign-off run (setup +11.6 ps and hold +9.8 ps there); rebuilt bit for bit by each later flow commit
rfc_top_13a,rfc_top,209ae84,final,-39.3,-1806.3,5.1,393,0,20138,114294,AXI4-Lite write fix and lane run 12a; first draw placed -86.2 ps and read -96.3 ps routed; the ECO's sizing changed no cell after its first round while the worst end missed by 54 ps; 125 ends left on long hops with x1 to x3 buffer chains; not kept
rfc_top_13b,rfc_top,40430b1,final,-18.3,-153.1,5.1,393,0,20144,114409,run 13a with the last ECO round clocking 46 capturing registers later and sizing again; 15 ends left (eg0_ready into port 0's slice and two hops); with the hold buffer bypass its third round read -16.8 ps; not kept
rfc_top_13c,rfc_top,40430b1+,route,,,,2867,,,,second placement draw: placed -85.4 ps and global route -191.7 ps; detailed routing had 21 violations after 19 minutes and was stopped; not kept
rfc_top_13d,rfc_top,3c2c50d,final,10.0,0.0,5.1,587,0,19760,109904,third placement draw: placed -251.6 ps and -103.7 ps routed before the ECO; closed in the ECO with no clock delay or bypass; the layout of the whole sign-off run
rfc_lane_14a,rfc_lane,e8d82a9,final,-0.3,-0.3,-2.8,,0,7497,47656,ln_level port for the egress merge; the flow's final report missed by 0.3 ps on ln_data[153] (output budget) while the whole sign-off run read setup +19.3 ps and hold +10.3 ps; final DEF 736eedae
rfc_top_14a,rfc_top,f34bc30,final,-29.4,-5969.6,-7.6,,0,19972,110815,fullest-first merge with pass limit; about 200 west ingress port registers missed: behind a 175 um branch near the clock root they came 115 ps after the budgets' reference at FF and 78 ps before it at SS; port leaves up to 45 ps from the mean; overflow not kept (logs overwritten); not kept
rfc_top_14b,rfc_top,66317e5,final,-91.8,-9046.4,3.1,418,0,20923,122869,a tree cell at least every 80 um: the whole tree was rebuilt (mean latency 641 ps at SS against 730) and the first ECO round added 22000 cells; port leaves up to 60 ps late; not kept
rfc_top_14c,rfc_top,f34bc30,final,-92.8,-41207.1,-5.6,1291,0,21174,122454,run 14a's sources with placement seed 4; ingress ports of lanes 4 and 5 missed as in run 14a (port leaves up to 63 ps late at FF); not kept
rfc_top_14d,rfc_top,66317e5+,final,-71.6,-1566.8,3.2,433,0,20984,123029,run 14b with a tree cell at least every 150 um (working tree, committed as c8dffc2): port leaves within 24 ps of the mean and the ingress ports met; port 1's ready hop (slice skid_valid to the merge's entry selects) missed by 71.6 ps with six gates after the hop and 100 ps of adverse skew; not kept
rfc_top_14e,rfc_top,c8dffc2,eco,-63.6,-2406.4,-8.6,,,20056,114490,the merge's entry selects follow the pick (port 1's ready hop gone from the worst paths) with placement seed 3; split engine and port 1 data hops at -63.6 ps after the first ECO round; stopped in the second round
rfc_top_14f,rfc_top,c8dffc2+,final,-8.7,-17.2,4.0,425,0,20544,120879,placement seed 4 (6 threads); ready inputs of both egress slices at -8.7 to -2.0 ps with the hold buffers that FF needs; port leaves within 26 ps of the mean; its routed DEF equals run 14g's
rfc_top_14g,rfc_top,cda6944+,final,-11.7,-22.4,4.2,425,0,20544,120878,run 14f at 8 threads with port registers allowed a capture clock delay; the routed DEF was byte for byte run 14f's; the delay found no port register whose hold at FF allowed it; eg1_ready into port 1's skid register at -11.7 ps with 7.9 ps of hold
rfc_top_14h,rfc_top,4b1bd60,final,-0.2,-0.4,4.0,425,0,20544,120878,run 14g with the hold buffers of failing ends swapped to LVT (three buffers: eg1_ready into port 1 skid -14.8 to +1.8 ps and eg0_ready into port 0 valid -2.8 to +7.5 ps); a write pointer into an entry gate (-0.2 ps) and two ingress ends (-0.1 ps) that had met before the last routing missed after it
rfc_top_14i,rfc_top,fad19c5,final,-0.2,-0.2,4.0,425,0,20545,120891,the last round's clock delays bypasses and LVT swaps below 5 ps of slack (12 clock delays on ingress ends); the write pointer into port 0's entry gate stayed at -0.2 ps
rfc_top_14j,rfc_top,2a62f84,final,7.9,0.0,3.3,425,0,20546,120895,clock gates take the capture clock delay too; the layout of the flow from 2a62f84 on (top DEF d28acb67 with lane run 14a)
rfc_lane_15a,rfc_lane,e9e9141,final,5.1,0.0,5.1,35,0,7571,48290,a commit holds one or two staged tuples of the split leaf (held bit and base slot in the record); whole sign-off run setup +5.1 ps and hold +9.7 ps; final DEF b9122bd6
rfc_top_15a,rfc_top,e9e9141,final,-6.3,-6.3,1.5,560,0,19898,112550,top on lane run 15a with three ECO rounds; the third round's hold buffers put in_data[510] at -6.3 ps of setup once routed
rfc_top_15b,rfc_top,4ab3cc1,final,3.6,0.0,1.6,560,0,19898,112554,run 15a with a fourth ECO round on the third round's routed layout; final DEF ea138f83 with lane run 15a (b9122bd6)
