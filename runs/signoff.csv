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
