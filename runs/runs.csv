run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
p1,1b40d6c+rtl-edits,place,-381.8,-178292.2,-9.1,not routed,not routed,18854.1
p2,667befc+rtl-edits,place,-350.4,-77752.0,-8.4,not routed,not routed,19587.2
p3,dca1944+rtl-edits,place,-363.4,-77266.6,-9.7,not routed,not routed,18275.4
p4,1bb404f+rtl-edits,cts,-464.8,-156449.9,0.7,not routed,not routed,19190.7
p5,2aa33a9+rtl-edits,cts,-469.7,-149341.2,0.6,global route stopped: no pin access to the upper SRAMs,not routed,19183.6
p6,6ad3a72,grt,-471.7,-158069.6,0.8,3423,not routed,19300.3
p7,ab005f6+rtl-edits,grt,-468.3,-7619.6,9.9,9,not routed,18227.3
p8,2c99962,grt,-524.3,-226490.9,-24.6,112,not routed,18627.4
