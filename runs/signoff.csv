name,figure,value
downhaul_rsw,bench_slice_samples_per_kcycle,1000
downhaul_rsw,cell_area_um2,278576
downhaul_rsw,core_area_um2,7.40874e+06
downhaul_rsw,die_area_um2,7.64652e+06
downhaul_rsw,excepted_endpoints,284
downhaul_rsw,exceptions,21
downhaul_rsw,hold_slack_ns,0.112545
downhaul_rsw,max_delays_ns,76.4485
downhaul_rsw,period_ns,8.5106
downhaul_rsw,power_mw,78.0632
downhaul_rsw,setup_slack_ns,0.496543
downhaul_rsw,synth_cells,10380
downhaul_rsw,timed_endpoints,12891
downhaul_rsw,wire_length_um,2.26727e+06
downhaul_rsw_eco1,bench_slice_samples_per_kcycle,1000
downhaul_rsw_eco1,cell_area_um2,279677
downhaul_rsw_eco1,core_area_um2,7.40874e+06
downhaul_rsw_eco1,die_area_um2,7.64652e+06
downhaul_rsw_eco1,excepted_endpoints,284
downhaul_rsw_eco1,exceptions,21
downhaul_rsw_eco1,hold_slack_ns,0.112545
downhaul_rsw_eco1,max_delays_ns,76.4485
downhaul_rsw_eco1,period_ns,8.5106
downhaul_rsw_eco1,power_mw,78.0767
downhaul_rsw_eco1,setup_slack_ns,0.49791
downhaul_rsw_eco1,synth_cells,10339
downhaul_rsw_eco1,timed_endpoints,12891
downhaul_rsw_eco1,wire_length_um,2.29131e+06
downhaul_rsw_eco2,bench_slice_samples_per_kcycle,1000
downhaul_rsw_eco2,cell_area_um2,279693
downhaul_rsw_eco2,core_area_um2,7.40874e+06
downhaul_rsw_eco2,die_area_um2,7.64652e+06
downhaul_rsw_eco2,excepted_endpoints,284
downhaul_rsw_eco2,exceptions,23
downhaul_rsw_eco2,hold_slack_ns,0.112545
downhaul_rsw_eco2,max_delays_ns,76.4485
downhaul_rsw_eco2,period_ns,8.5106
downhaul_rsw_eco2,power_mw,78.0767
downhaul_rsw_eco2,setup_slack_ns,0.497909
downhaul_rsw_eco2,synth_cells,10339
downhaul_rsw_eco2,timed_endpoints,21623
downhaul_rsw_eco2,wire_length_um,2.29132e+06
downhaul_rsw_revb,bench_slice_samples_per_kcycle,1000
downhaul_rsw_revb,cell_area_um2,271260
downhaul_rsw_revb,core_area_um2,7.40874e+06
downhaul_rsw_revb,die_area_um2,7.64652e+06
downhaul_rsw_revb,excepted_endpoints,276
downhaul_rsw_revb,exceptions,23
downhaul_rsw_revb,hold_slack_ns,0.128841
downhaul_rsw_revb,max_delays_ns,76.4485
downhaul_rsw_revb,period_ns,8.5106
downhaul_rsw_revb,power_mw,77.8503
downhaul_rsw_revb,setup_slack_ns,0.387724
downhaul_rsw_revb,synth_cells,10488
downhaul_rsw_revb,timed_endpoints,21619
downhaul_rsw_revb,wire_length_um,2.28411e+06
downhaul_rsw_revb1,bench_slice_samples_per_kcycle,1000
downhaul_rsw_revb1,cell_area_um2,271260
downhaul_rsw_revb1,core_area_um2,7.40874e+06
downhaul_rsw_revb1,die_area_um2,7.64652e+06
downhaul_rsw_revb1,excepted_endpoints,276
downhaul_rsw_revb1,exceptions,23
downhaul_rsw_revb1,hold_slack_ns,0.128841
downhaul_rsw_revb1,max_delays_ns,76.4485
downhaul_rsw_revb1,period_ns,8.5106
downhaul_rsw_revb1,power_mw,77.8966
downhaul_rsw_revb1,setup_slack_ns,0.388024
downhaul_rsw_revb1,synth_cells,10505
downhaul_rsw_revb1,timed_endpoints,21619
downhaul_rsw_revb1,wire_length_um,2.28461e+06
downhaul_rsw_revc,bench_slice_samples_per_kcycle,1000
downhaul_rsw_revc,cell_area_um2,282161
downhaul_rsw_revc,core_area_um2,7.40874e+06
downhaul_rsw_revc,die_area_um2,7.64652e+06
downhaul_rsw_revc,excepted_endpoints,284
downhaul_rsw_revc,exceptions,23
downhaul_rsw_revc,hold_slack_ns,0.106208
downhaul_rsw_revc,max_delays_ns,75.4379
downhaul_rsw_revc,period_ns,7.5
downhaul_rsw_revc,power_mw,89.5952
downhaul_rsw_revc,setup_slack_ns,0.074917
downhaul_rsw_revc,synth_cells,10361
downhaul_rsw_revc,timed_endpoints,21623
downhaul_rsw_revc,wire_length_um,2.27171e+06
downhaul_rsw_revc1,bench_slice_samples_per_kcycle,1000
downhaul_rsw_revc1,cell_area_um2,288109
downhaul_rsw_revc1,core_area_um2,7.40874e+06
downhaul_rsw_revc1,die_area_um2,7.64652e+06
downhaul_rsw_revc1,excepted_endpoints,284
downhaul_rsw_revc1,exceptions,23
downhaul_rsw_revc1,hold_slack_ns,0.083542
downhaul_rsw_revc1,max_delays_ns,75.4379
downhaul_rsw_revc1,period_ns,7.5
downhaul_rsw_revc1,power_mw,89.7431
downhaul_rsw_revc1,setup_slack_ns,0.091988
downhaul_rsw_revc1,synth_cells,10364
downhaul_rsw_revc1,timed_endpoints,21633
downhaul_rsw_revc1,wire_length_um,2.30996e+06
rsw_slice,bench_slice_samples_per_kcycle,1000
rsw_slice,cell_area_um2,457441
rsw_slice,core_area_um2,968487
rsw_slice,die_area_um2,999274
rsw_slice,excepted_endpoints,6
rsw_slice,exceptions,11
rsw_slice,hold_slack_ns,0.110376
rsw_slice,max_delays_ns,5
rsw_slice,period_ns,8.5106
rsw_slice,power_mw,15.9324
rsw_slice,setup_slack_ns,0.485861
rsw_slice,synth_cells,19313
rsw_slice,timed_endpoints,32047
rsw_slice,wire_length_um,1.38112e+06
rsw_slice_revb,bench_slice_samples_per_kcycle,1000
rsw_slice_revb,cell_area_um2,459852
rsw_slice_revb,core_area_um2,968487
rsw_slice_revb,die_area_um2,999274
rsw_slice_revb,excepted_endpoints,6
rsw_slice_revb,exceptions,10
rsw_slice_revb,hold_slack_ns,0.135402
rsw_slice_revb,max_delays_ns,5
rsw_slice_revb,period_ns,8.5106
rsw_slice_revb,power_mw,15.855
rsw_slice_revb,setup_slack_ns,0.624619
rsw_slice_revb,synth_cells,19313
rsw_slice_revb,timed_endpoints,36331
rsw_slice_revb,wire_length_um,1.37852e+06
rsw_slice_revb1,bench_slice_samples_per_kcycle,1000
rsw_slice_revb1,cell_area_um2,459852
rsw_slice_revb1,core_area_um2,968487
rsw_slice_revb1,die_area_um2,999274
rsw_slice_revb1,excepted_endpoints,6
rsw_slice_revb1,exceptions,10
rsw_slice_revb1,hold_slack_ns,0.135402
rsw_slice_revb1,max_delays_ns,5
rsw_slice_revb1,period_ns,8.5106
rsw_slice_revb1,power_mw,15.8666
rsw_slice_revb1,setup_slack_ns,0.624566
rsw_slice_revb1,synth_cells,19288
rsw_slice_revb1,timed_endpoints,36331
rsw_slice_revb1,wire_length_um,1.38304e+06
rsw_slice_revc,bench_slice_samples_per_kcycle,1000
rsw_slice_revc,cell_area_um2,470906
rsw_slice_revc,core_area_um2,968487
rsw_slice_revc,die_area_um2,999274
rsw_slice_revc,excepted_endpoints,6
rsw_slice_revc,exceptions,10
rsw_slice_revc,hold_slack_ns,0.115995
rsw_slice_revc,max_delays_ns,4
rsw_slice_revc,period_ns,7.5
rsw_slice_revc,power_mw,18.4487
rsw_slice_revc,setup_slack_ns,0.104059
rsw_slice_revc,synth_cells,19830
rsw_slice_revc,timed_endpoints,36601
rsw_slice_revc,wire_length_um,1.41855e+06
