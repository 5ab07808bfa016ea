run,commit,lanes,stage,cells,cell_area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
syn-1,c014c42,8,synthesis,152677,21377,,2,,,,,slack by layout estimate
syn-2,c014c42,4,synthesis,108239,16271,,8,,,,,slack by layout estimate
