run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
p1,1b40d6c+rtl-edits,place,-381.8,-178292.2,-9.1,not routed,not routed,18854.1
p2,667befc+rtl-edits,place,-350.4,-77752.0,-8.4,not routed,not routed,19587.2
p3,dca1944+rtl-edits,place,-363.4,-77266.6,-9.7,not routed,not routed,18275.4
p4,1bb404f+rtl-edits,cts,-464.8,-156449.9,0.7,not routed,not routed,19190.7
p5,2aa33a9+rtl-edits,cts,-469.7,-149341.2,0.6,global route stopped: no pin access to the upper SRAMs,not routed,19183.6
p6,6ad3a72,grt,-471.7,-158069.6,0.8,3423,not routed,19300.3
p7,ab005f6+rtl-edits,grt,-468.3,-7619.6,9.9,9,not routed,18227.3
p8,2c99962,grt,-524.3,-226490.9,-24.6,112,not routed,18627.4
p9,1427447,grt,-507.2,-62675.5,-13.6,9,not routed,18227.3
p10,1427447+flow-edits,grt,-473.1,-10616.4,6.9,85,not routed,18262.5
p11,1427447+flow-edits,cts,-450.4,-7494.3,10.0,75 (router alone),not routed,17874.8
p12,1427447+flow-edits,grt,-429.8,-23575.1,5.7,19,not routed,18488.4
p13,1427447+flow-edits,grt,-429.1,-33376.6,6.6,13,not routed,18435.9
p14,1427447+flow-edits,grt,-431.2,-36275.6,5.7,1,not routed,18458.7
p15,1427447+flow-edits,route,-420.5,-9596.4,-38.1,0,1,18418.2
p16,f61dd64,grt,-131.9,-2357.4,-20.1,6,not routed,18682.3
p17,db05226,place,-66.9,-5693.1,-7.5,not routed,not routed,17527.9
p18,7ff4279,place,-105.3,-9467.2,-6.5,not routed,not routed,17561.3
p19,8e171a2,route,+14.0,0.0,+7.3,0,0,18252.9
p20,939a5aa,route,+6.1,0.0,+7.8,0 (5 over the reserve with free tracks),0,18052.8
p21,0d49189,route,+6.1,0.0,+7.8,0 (5 over the reserve with free tracks),0,18052.8
p22,1ac259c,route,+6.1,0.0,+7.8,0 (5 over the reserve with free tracks),0,18052.8
p23,dcdd6bf,route,-25.1,-1266.5,+6.1,not kept,0,18283.6
p24,ab41384,route,-21.1,-1014.4,+5.6,0 (5 over the reserve with free tracks),0,18367.7
p25,f9e3fd2,route,-4.7,-4.7,+5.2,0 (13 over the reserve with free tracks),0,18705.3
p26,9a62649+bcba0ef(gate only)+45b1d82,route,+3.3,0.0,+5.9,0 (2 over the reserve with free tracks),0,18117.4
p27,45b1d82,route,+0.8,0.0,+6.5,0 (4 over the reserve with free tracks),0,18457.4
p28,45b1d82+tree sizes+hold 10,route,-57.8 (first routed round),-246.7,+7.7,not kept,57 shorts,not kept
p29,8451168,route,-0.0 (placed +19.5 and sign-off -2.6),-0.0 (sign-off -14.1),+6.4 (sign-off +1.7),0 (5 over the reserve with free tracks),0,18537.2 (sign-off)
p30,daf993e,route,+10.0,0.0,+6.4,0 (5 over the reserve with free tracks),0,18519.5
p31,09f44f7,route,+1.3 (placed -147.0; sign-off +8.5),0.0,+11.1 (sign-off +3.5),0 (6 over the reserve with free tracks),0,18451.0
p32,db9922d,route,+2.3 (placed -36.2; sign-off +7.9),0.0,+11.6 (sign-off +6.4),0 (9 over the reserve with free tracks),0,18341.8
p33,77d7c4d,route,"+7.0 ECO on OpenROAD's extraction (router +0.7 before the ECO, -8.4 after; sign-off +2.8)",0.0,"+4.5 (sign-off +5.6)",0 (11 over the reserve with free tracks),0,18390.0
p34,b750e33,route,"+7.0 ECO on OpenROAD's extraction (router +0.7 before the ECO, -8.4 after; sign-off +2.8); clean clone, same layout as p33",0.0,"+4.5 (sign-off +5.6)",0 (11 over the reserve with free tracks),0,18390.0
p35,b750e33,route,"+2.8 sign-off under the release bars, same layout as p34 and p33",0.0,"+5.6 (sign-off)",0 (11 over the reserve with free tracks),0,18390.0
p37,8aad9b7,route,"+9.5 ECO on OpenROAD's extraction (router +0.9 before the ECO; sign-off +9.1)",0.0,"+5.2 (sign-off +5.1)",0 (none over the reserve),0,18242.6
p39,dfaf1de,route,"+9.1 sign-off; clean clone, same layout as p37",0.0,"+5.1 (sign-off)",0 (none over the reserve),0,18242.6
p40,360a789,route,"+9.1 sign-off under the release bars, same layout as p39 and p37",0.0,"+5.1 (sign-off)",0 (none over the reserve),0,18242.6
p41,6fec6be,route,"+3.1 sign-off; ECO +4.1 on OpenROAD's extraction (router +3.3 before the ECO); views' timing check off on the AHB ports, hclk port net split",0.0,"+8.3 (sign-off; ECO +7.0)",0 (1 over the reserve with free tracks),0,18291.1
p42,fa7ab15,route,"+8.2 sign-off; ECO +6.3 on OpenROAD's extraction (router +4.2 before the ECO); clean-clone CI layout byte for byte the same",0.0,"+10.1 (sign-off; ECO +11.0)",0 (8 over the reserve with free tracks),0,18310.2
