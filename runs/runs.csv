run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01,87ee946,global placement with scan,+0.157,0,,,,2806782,01_first_placement.rst
