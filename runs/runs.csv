run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
twe_tile-place-1,twe_tile,placed,120.8,0.0,27.0,0.099,not routed,3733.8,ideal clocks; overflow of global placement; standard cell area
twe_cluster-place-4,twe_cluster,placed,166.0,0.0,29.6,0.0997,not routed,4275.6,ideal clocks; routed tile views; overflow of global placement; standard cell area
