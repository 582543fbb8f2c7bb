run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_placement,global placement,-0.013,-0.013,,,,
first_placement,detailed placement,0.032,0.000,-0.004,0,,23695
