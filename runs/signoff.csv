name,figure,value
llobregat_rgm,bench_cycles_per_subcarrier,16
llobregat_rgm,cell_area_um2,2741.99
llobregat_rgm,core_area_um2,136317
llobregat_rgm,die_area_um2,136317
llobregat_rgm,excepted_endpoints,1438
llobregat_rgm,exceptions,17
llobregat_rgm,hold_slack_ns,0.00655
llobregat_rgm,max_delays_ns,0.678
llobregat_rgm,period_ns,0.678
llobregat_rgm,power_mw,410.1
llobregat_rgm,setup_slack_ns,0.004394
llobregat_rgm,synth_cells,10492
llobregat_rgm,timed_endpoints,16080
llobregat_rgm,wire_length_um,319793
llobregat_rgm_eco,bench_cycles_per_subcarrier,16
llobregat_rgm_eco,cell_area_um2,2574.19
llobregat_rgm_eco,core_area_um2,137942
llobregat_rgm_eco,die_area_um2,137942
llobregat_rgm_eco,excepted_endpoints,1438
llobregat_rgm_eco,exceptions,17
llobregat_rgm_eco,hold_slack_ns,0.006481
llobregat_rgm_eco,max_delays_ns,0.678
llobregat_rgm_eco,period_ns,0.678
llobregat_rgm_eco,power_mw,959.846
llobregat_rgm_eco,setup_slack_ns,0.002549
llobregat_rgm_eco,synth_cells,10492
llobregat_rgm_eco,timed_endpoints,16080
llobregat_rgm_eco,wire_length_um,306012
rgm_carrier,bench_cycles_per_subcarrier,16
rgm_carrier,cell_area_um2,12090.8
rgm_carrier,core_area_um2,29386
rgm_carrier,die_area_um2,30158.7
rgm_carrier,excepted_endpoints,0
rgm_carrier,exceptions,2
rgm_carrier,hold_slack_ns,0.004873
rgm_carrier,period_ns,0.678
rgm_carrier,power_mw,97.925
rgm_carrier,setup_slack_ns,0.018638
rgm_carrier,synth_cells,60296
rgm_carrier,timed_endpoints,62724
rgm_carrier,wire_length_um,786917
rgm_carrier_eco,bench_cycles_per_subcarrier,16
rgm_carrier_eco,cell_area_um2,12166.6
rgm_carrier_eco,core_area_um2,29874.3
rgm_carrier_eco,die_area_um2,30641.7
rgm_carrier_eco,excepted_endpoints,0
rgm_carrier_eco,exceptions,2
rgm_carrier_eco,hold_slack_ns,0.004413
rgm_carrier_eco,period_ns,0.678
rgm_carrier_eco,power_mw,235.593
rgm_carrier_eco,setup_slack_ns,0.018206
rgm_carrier_eco,synth_cells,64491
rgm_carrier_eco,timed_endpoints,62408
rgm_carrier_eco,wire_length_um,746724
