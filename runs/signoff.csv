name,figure,value
manisa_vds,bench_child_rate_pct,100
manisa_vds,bench_cycles,28814
manisa_vds,bench_map_latency_all_cycles,30
manisa_vds,bench_map_latency_cycles,12
manisa_vds,cell_area_um2,5389.42
manisa_vds,core_area_um2,133883
manisa_vds,die_area_um2,135852
manisa_vds,die_aspect,1.33384
manisa_vds,excepted_endpoints,276
manisa_vds,exceptions,10
manisa_vds,hold_slack_ns,0.007481
manisa_vds,max_delays_ns,11.111
manisa_vds,period_ns,1.111
manisa_vds,power_mw,167.532
manisa_vds,setup_slack_ns,0.175972
manisa_vds,synth_cells,20870
manisa_vds,timed_endpoints,38815
manisa_vds,wire_length_um,585802
manisa_vds_1ghz,bench_child_rate_pct,100
manisa_vds_1ghz,bench_cycles,28899
manisa_vds_1ghz,bench_map_latency_all_cycles,30
manisa_vds_1ghz,bench_map_latency_cycles,12
manisa_vds_1ghz,cell_area_um2,5389.42
manisa_vds_1ghz,core_area_um2,133883
manisa_vds_1ghz,die_area_um2,135852
manisa_vds_1ghz,die_aspect,1.33384
manisa_vds_1ghz,excepted_endpoints,276
manisa_vds_1ghz,exceptions,10
manisa_vds_1ghz,hold_slack_ns,0.007481
manisa_vds_1ghz,max_delays_ns,11
manisa_vds_1ghz,period_ns,1
manisa_vds_1ghz,power_mw,185.777
manisa_vds_1ghz,setup_slack_ns,0.064972
manisa_vds_1ghz,synth_cells,20870
manisa_vds_1ghz,timed_endpoints,38815
manisa_vds_1ghz,wire_length_um,585802
manisa_vds_eco,bench_child_rate_pct,100
manisa_vds_eco,bench_cycles,28814
manisa_vds_eco,bench_map_latency_all_cycles,30
manisa_vds_eco,bench_map_latency_cycles,12
manisa_vds_eco,cell_area_um2,5389.83
manisa_vds_eco,core_area_um2,133883
manisa_vds_eco,die_area_um2,135852
manisa_vds_eco,die_aspect,1.33384
manisa_vds_eco,excepted_endpoints,276
manisa_vds_eco,exceptions,10
manisa_vds_eco,hold_slack_ns,0.007481
manisa_vds_eco,max_delays_ns,11.111
manisa_vds_eco,period_ns,1.111
manisa_vds_eco,power_mw,167.539
manisa_vds_eco,setup_slack_ns,0.127951
manisa_vds_eco,synth_cells,20870
manisa_vds_eco,timed_endpoints,38815
manisa_vds_eco,wire_length_um,595031
manisa_vds_eco_1ghz,bench_child_rate_pct,100
manisa_vds_eco_1ghz,bench_cycles,28899
manisa_vds_eco_1ghz,bench_map_latency_all_cycles,30
manisa_vds_eco_1ghz,bench_map_latency_cycles,12
manisa_vds_eco_1ghz,cell_area_um2,5389.83
manisa_vds_eco_1ghz,core_area_um2,133883
manisa_vds_eco_1ghz,die_area_um2,135852
manisa_vds_eco_1ghz,die_aspect,1.33384
manisa_vds_eco_1ghz,excepted_endpoints,276
manisa_vds_eco_1ghz,exceptions,10
manisa_vds_eco_1ghz,hold_slack_ns,0.007481
manisa_vds_eco_1ghz,max_delays_ns,11
manisa_vds_eco_1ghz,period_ns,1
manisa_vds_eco_1ghz,power_mw,185.784
manisa_vds_eco_1ghz,setup_slack_ns,0.016951
manisa_vds_eco_1ghz,synth_cells,20870
manisa_vds_eco_1ghz,timed_endpoints,38815
manisa_vds_eco_1ghz,wire_length_um,595031
vds_bank,bench_child_rate_pct,100
vds_bank,bench_cycles,28814
vds_bank,bench_map_latency_all_cycles,30
vds_bank,bench_map_latency_cycles,12
vds_bank,cell_area_um2,3112.67
vds_bank,core_area_um2,20946.8
vds_bank,die_area_um2,21579.2
vds_bank,excepted_endpoints,0
vds_bank,exceptions,2
vds_bank,hold_slack_ns,0.009404
vds_bank,period_ns,1.111
vds_bank,power_mw,35.3802
vds_bank,setup_slack_ns,0.177245
vds_bank,synth_cells,13676
vds_bank,timed_endpoints,21174
vds_bank,wire_length_um,219423
vds_bank_1ghz,bench_child_rate_pct,100
vds_bank_1ghz,bench_cycles,28899
vds_bank_1ghz,bench_map_latency_all_cycles,30
vds_bank_1ghz,bench_map_latency_cycles,12
vds_bank_1ghz,cell_area_um2,3112.67
vds_bank_1ghz,core_area_um2,20946.8
vds_bank_1ghz,die_area_um2,21579.2
vds_bank_1ghz,excepted_endpoints,0
vds_bank_1ghz,exceptions,2
vds_bank_1ghz,hold_slack_ns,0.009404
vds_bank_1ghz,period_ns,1
vds_bank_1ghz,power_mw,39.2304
vds_bank_1ghz,setup_slack_ns,0.066245
vds_bank_1ghz,synth_cells,13676
vds_bank_1ghz,timed_endpoints,21174
vds_bank_1ghz,wire_length_um,219423
