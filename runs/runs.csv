run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
place-1,828d2fb,global placement,-0.636,-8.963,-0.724,,,1464633,63.5,first placement of the full RTL; ideal clocks; hold before repair
