run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01,87ee946,global placement with scan,+0.157,0,,,,2806782,01_first_placement.rst
02,ab1b1cf,global route with unit regions,+0.12,0,,0,,2933264,02_unit_regions.rst
03,ab1b1cf,clock tree,+0.124,0,+0.100,,,2960754,03_clock_tree.rst
04,ab1b1cf,routed and extracted,+0.683,0,+0.121,0,2,2976499,04_routing.rst
05a,0375667,whole sign-off,+0.536,0,+0.131,0,0,2976000,05_first_signoff.rst
05b,d55ecab,whole sign-off,+0.952,0,+0.102,0,0,2976000,05_first_signoff.rst
05c,5e2ce8a,partial sign-off (electrical slack clocks),+0.960,0,+0.110,,,,05_first_signoff.rst
