name,figure,value
vds_bank,bench_child_rate_pct,100
vds_bank,bench_cycles,28814
vds_bank,cell_area_um2,3310.36
vds_bank,core_area_um2,20946.8
vds_bank,die_area_um2,21579.2
vds_bank,excepted_endpoints,0
vds_bank,exceptions,2
vds_bank,hold_slack_ns,0.007684
vds_bank,period_ns,1.111
vds_bank,power_mw,35.3419
vds_bank,setup_slack_ns,0.038609
vds_bank,synth_cells,13720
vds_bank,timed_endpoints,21142
vds_bank,wire_length_um,204631
