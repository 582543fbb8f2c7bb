run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_placement,global placement,-0.013,-0.013,,,,
first_placement,detailed placement,0.032,0.000,-0.004,0,,23695
first_route,detailed route,,,,0,662,
first_route,detailed route with macros on pin tracks,,,,0,680,
first_route,detailed route with M5 blocked over pin strips,0.054,0.000,0.012,0,0,24198
first_signoff,detailed route,0.027,0.000,0.011,0,0,
first_signoff,sign-off,0.041,0.000,-0.098,0,0,24063
six_banks,clock tree,0.052,0.000,0.007,,,19369
six_banks,global route,0.121,0.000,0.006,0,,19484
six_banks,detailed route,0.139,0.000,0.005,0,0,19484
six_banks,sign-off slack and ir,0.145,0.000,0.005,0,,
six_banks,sign-off,0.145,0.000,0.005,0,0,19348
frozen_signoff,sign-off,0.145,0.000,0.005,0,0,19348
final_signoff,sign-off of the frozen design,0.145,0.000,0.005,0,0,19348
kit_update,swap in place (flow's extraction),0.049,0.000,0.006,,,
kit_update,repair (global-route estimate),0.045,0.000,0.010,,,19485
kit_update,detailed route (flow's extraction),0.049,0.000,0.009,,0,19485
final_signoff,sign-off of the ECO database,0.068,0.000,0.009,0,0,19349
release_1_0,release sign-off of the frozen design,0.145,0.000,0.005,0,0,19348
release_1_0,release sign-off of the ECO database,0.068,0.000,0.009,0,0,19349
