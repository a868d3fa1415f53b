run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
p1,1b40d6c+rtl-edits,place,-381.8,-178292.2,-9.1,not routed,not routed,18854.1
p2,667befc+rtl-edits,place,-350.4,-77752.0,-8.4,not routed,not routed,19587.2
