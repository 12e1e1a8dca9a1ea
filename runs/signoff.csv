name,figure,value
zfsq,bench_live_gbps,281.628
zfsq,bench_live_latency_cycles,5
zfsq,bench_refill_gbytes_per_s,3.999
zfsq,cell_area_um2,13708
zfsq,core_area_um2,51915.8
zfsq,die_area_um2,53943.7
zfsq,excepted_endpoints,7636
zfsq,exceptions,11
zfsq,hold_slack_ns,0.009035
zfsq,max_delays_ns,10.909
zfsq,period_ns,0.909
zfsq,power_mw,182.837
zfsq,setup_slack_ns,0.033673
zfsq,synth_cells,83121
zfsq,timed_endpoints,63806
zfsq,wire_length_um,1.00808e+06
zfsq_14,bench_extra_refetches,0
zfsq_14,bench_live_gbps,281.628
zfsq_14,bench_live_latency_cycles,5
zfsq_14,bench_refill_gbytes_per_s,3.997
zfsq_14,cell_area_um2,13705.1
zfsq_14,core_area_um2,51915.8
zfsq_14,die_area_um2,53943.7
zfsq_14,excepted_endpoints,37678
zfsq_14,exceptions,17
zfsq_14,hold_slack_ns,0.010467
zfsq_14,max_delays_ns,10.909
zfsq_14,period_ns,0.909
zfsq_14,power_mw,182.985
zfsq_14,setup_slack_ns,0.038456
zfsq_14,synth_cells,82945
zfsq_14,timed_endpoints,111120
zfsq_14,wire_length_um,1.01287e+06
zfsq_eco1,bench_extra_refetches,0
zfsq_eco1,bench_live_gbps,281.628
zfsq_eco1,bench_live_latency_cycles,5
zfsq_eco1,bench_refill_gbytes_per_s,3.999
zfsq_eco1,cell_area_um2,13716.6
zfsq_eco1,core_area_um2,51915.8
zfsq_eco1,die_area_um2,53943.7
zfsq_eco1,excepted_endpoints,7636
zfsq_eco1,exceptions,11
zfsq_eco1,hold_slack_ns,0.009055
zfsq_eco1,max_delays_ns,10.909
zfsq_eco1,period_ns,0.909
zfsq_eco1,power_mw,182.845
zfsq_eco1,setup_slack_ns,0.033776
zfsq_eco1,synth_cells,82956
zfsq_eco1,timed_endpoints,63806
zfsq_eco1,wire_length_um,1.00927e+06
zfsq_eco2,bench_extra_refetches,0
zfsq_eco2,bench_live_gbps,281.628
zfsq_eco2,bench_live_latency_cycles,5
zfsq_eco2,bench_refill_gbytes_per_s,3.999
zfsq_eco2,cell_area_um2,13719.7
zfsq_eco2,core_area_um2,51915.8
zfsq_eco2,die_area_um2,53943.7
zfsq_eco2,excepted_endpoints,37360
zfsq_eco2,exceptions,17
zfsq_eco2,hold_slack_ns,0.005164
zfsq_eco2,max_delays_ns,10.909
zfsq_eco2,period_ns,0.909
zfsq_eco2,power_mw,182.846
zfsq_eco2,setup_slack_ns,0.033896
zfsq_eco2,synth_cells,83451
zfsq_eco2,timed_endpoints,110161
zfsq_eco2,wire_length_um,1.00966e+06
zfsq_eco3,bench_extra_refetches,0
zfsq_eco3,bench_live_gbps,281.628
zfsq_eco3,bench_live_latency_cycles,5
zfsq_eco3,bench_refill_gbytes_per_s,3.999
zfsq_eco3,cell_area_um2,13731.9
zfsq_eco3,core_area_um2,51915.8
zfsq_eco3,die_area_um2,53943.7
zfsq_eco3,excepted_endpoints,37360
zfsq_eco3,exceptions,17
zfsq_eco3,hold_slack_ns,0.00999
zfsq_eco3,max_delays_ns,10.909
zfsq_eco3,period_ns,0.909
zfsq_eco3,power_mw,182.848
zfsq_eco3,setup_slack_ns,0.00473
zfsq_eco3,synth_cells,83104
zfsq_eco3,timed_endpoints,110161
zfsq_eco3,wire_length_um,1.01415e+06
zfsq_15,bench_extra_refetches,0
zfsq_15,bench_live_gbps,281.628
zfsq_15,bench_live_latency_cycles,5
zfsq_15,bench_refill_gbytes_per_s,3.997
zfsq_15,cell_area_um2,15630.1
zfsq_15,core_area_um2,51915.8
zfsq_15,die_area_um2,53943.7
zfsq_15,excepted_endpoints,42620
zfsq_15,exceptions,17
zfsq_15,hold_slack_ns,0.010081
zfsq_15,max_delays_ns,10.909
zfsq_15,period_ns,0.909
zfsq_15,power_mw,184.694
zfsq_15,setup_slack_ns,0.034081
zfsq_15,synth_cells,95774
zfsq_15,timed_endpoints,127649
zfsq_15,wire_length_um,1.08786e+06
