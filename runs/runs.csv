run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
trial synthesis at two lanes,syn-1,synthesis,-3.251,-959.417,,,,769970
trial synthesis at three lanes,syn-2,synthesis,-3.362,-1425.770,,,,975887
