name,figure,value
pcc,bench_cancellation_db,25.7
pcc,bench_mixed_end_ns,93363
pcc,bench_samples_per_cycle,1
pcc,cell_area_um2,15752.4
pcc,core_area_um2,49812.3
pcc,die_area_um2,50808.4
pcc,excepted_endpoints,8
pcc,exceptions,10
pcc,hold_slack_ns,0.009588
pcc,max_delays_ns,12.7778
pcc,period_ns,0.925926
pcc,power_mw,107.257
pcc,setup_slack_ns,0.019887
pcc,synth_cells,89916
pcc,timed_endpoints,68666
pcc,wire_length_um,757579
