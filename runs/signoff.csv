name,figure,value
pcc,bench_cancellation_db,25.13
pcc,bench_samples_per_cycle,1
pcc,cell_area_um2,15800.9
pcc,core_area_um2,49812.3
pcc,die_area_um2,50808.4
pcc,excepted_endpoints,8
pcc,exceptions,10
pcc,hold_slack_ns,0.001335
pcc,max_delays_ns,12.7778
pcc,period_ns,0.925926
pcc,power_mw,196.297
pcc,setup_slack_ns,-0.024674
pcc,synth_cells,97386
pcc,timed_endpoints,66368
pcc,wire_length_um,772608
