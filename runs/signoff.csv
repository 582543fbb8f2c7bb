name,figure,value
snipe_rce,bench_reclaims_per_cycle,1.898
snipe_rce,bench_updates_per_cycle,2.641
snipe_rce,cell_area_um2,9797.38
snipe_rce,core_area_um2,35232.6
snipe_rce,die_area_um2,36908.1
snipe_rce,excepted_endpoints,344
snipe_rce,exceptions,18
snipe_rce,hold_slack_ns,0.005026
snipe_rce,max_delays_ns,11.111
snipe_rce,period_ns,1.111
snipe_rce,power_mw,82.8972
snipe_rce,setup_slack_ns,0.14546
snipe_rce,synth_cells,57424
snipe_rce,timed_endpoints,51306
snipe_rce,wire_length_um,452765
snipe_rce_eco,bench_reclaims_per_cycle,1.898
snipe_rce_eco,bench_updates_per_cycle,2.641
snipe_rce_eco,cell_area_um2,9798.5
snipe_rce_eco,core_area_um2,35232.6
snipe_rce_eco,die_area_um2,36908.1
snipe_rce_eco,excepted_endpoints,344
snipe_rce_eco,exceptions,18
snipe_rce_eco,hold_slack_ns,0.008872
snipe_rce_eco,max_delays_ns,11.111
snipe_rce_eco,period_ns,1.111
snipe_rce_eco,power_mw,82.9649
snipe_rce_eco,setup_slack_ns,0.067915
snipe_rce_eco,synth_cells,57424
snipe_rce_eco,timed_endpoints,51306
snipe_rce_eco,wire_length_um,452771
