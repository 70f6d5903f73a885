name,figure,value
pcc,bench_cancellation_db,25.7
pcc,bench_mixed_end_ns,93363
pcc,bench_samples_per_cycle,1
pcc,cell_area_um2,16250.2
pcc,core_area_um2,49812.3
pcc,die_area_um2,50808.4
pcc,excepted_endpoints,8
pcc,exceptions,10
pcc,hold_slack_ns,0.003099
pcc,max_delays_ns,12.7778
pcc,period_ns,0.925926
pcc,power_mw,196.876
pcc,setup_slack_ns,0.00053
pcc,synth_cells,100512
pcc,timed_endpoints,66990
pcc,wire_length_um,819604
