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
