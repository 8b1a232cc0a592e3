name,figure,value
pcdm_matcher,bench_amps_per_kcycle,57142
pcdm_matcher,bench_amps_per_kcycle_lowest,54545
pcdm_matcher,bench_amps_per_kcycle_uniform,54545
pcdm_matcher,cell_area_um2,9602.84
pcdm_matcher,core_area_um2,21816.3
pcdm_matcher,die_area_um2,22471.9
pcdm_matcher,excepted_endpoints,0
pcdm_matcher,exceptions,2
pcdm_matcher,hold_slack_ns,0.007082
pcdm_matcher,period_ns,1
pcdm_matcher,power_mw,29.0838
pcdm_matcher,setup_slack_ns,0.008386
pcdm_matcher,synth_cells,63931
pcdm_matcher,timed_endpoints,40677
pcdm_matcher,wire_length_um,405068
pcdm_top,bench_amps_per_kcycle,57142
pcdm_top,bench_amps_per_kcycle_lowest,54545
pcdm_top,bench_amps_per_kcycle_uniform,54545
pcdm_top,cell_area_um2,4710.1
pcdm_top,core_area_um2,116577
pcdm_top,die_area_um2,118192
pcdm_top,excepted_endpoints,1772
pcdm_top,exceptions,8
pcdm_top,hold_slack_ns,0.007959
pcdm_top,max_delays_ns,1
pcdm_top,period_ns,1
pcdm_top,power_mw,133.807
pcdm_top,setup_slack_ns,0.009848
pcdm_top,synth_cells,33129
pcdm_top,timed_endpoints,20016
pcdm_top,wire_length_um,391816
pcdm_top_eco_1_2,bench_amps_per_kcycle,57142
pcdm_top_eco_1_2,bench_amps_per_kcycle_lowest,54545
pcdm_top_eco_1_2,bench_amps_per_kcycle_uniform,54545
pcdm_top_eco_1_2,cell_area_um2,4743.95
pcdm_top_eco_1_2,core_area_um2,116577
pcdm_top_eco_1_2,die_area_um2,118192
pcdm_top_eco_1_2,excepted_endpoints,1772
pcdm_top_eco_1_2,exceptions,8
pcdm_top_eco_1_2,hold_slack_ns,0.005378
pcdm_top_eco_1_2,max_delays_ns,1
pcdm_top_eco_1_2,period_ns,1
pcdm_top_eco_1_2,power_mw,133.831
pcdm_top_eco_1_2,setup_slack_ns,0.024581
pcdm_top_eco_1_2,synth_cells,32963
pcdm_top_eco_1_2,timed_endpoints,20064
pcdm_top_eco_1_2,wire_length_um,393103
pcdm_top_eco_inuse,bench_amps_per_kcycle,57142
pcdm_top_eco_inuse,bench_amps_per_kcycle_lowest,54545
pcdm_top_eco_inuse,bench_amps_per_kcycle_uniform,54545
pcdm_top_eco_inuse,cell_area_um2,4720.97
pcdm_top_eco_inuse,core_area_um2,116577
pcdm_top_eco_inuse,die_area_um2,118192
pcdm_top_eco_inuse,excepted_endpoints,1772
pcdm_top_eco_inuse,exceptions,8
pcdm_top_eco_inuse,hold_slack_ns,0.007904
pcdm_top_eco_inuse,max_delays_ns,1
pcdm_top_eco_inuse,period_ns,1
pcdm_top_eco_inuse,power_mw,133.826
pcdm_top_eco_inuse,setup_slack_ns,0.010758
pcdm_top_eco_inuse,synth_cells,33239
pcdm_top_eco_inuse,timed_endpoints,20064
pcdm_top_eco_inuse,wire_length_um,392720
