name,figure,value
spu_slice,bench_bank_latency_cycles,7
spu_slice,bench_bank_latency_spread,0
spu_slice,bench_stubs_per_crossing,24
spu_slice,cell_area_um2,3620.71
spu_slice,core_area_um2,9258.88
spu_slice,die_area_um2,9704.45
spu_slice,excepted_endpoints,0
spu_slice,exceptions,4
spu_slice,hold_slack_ns,0.013565
spu_slice,period_ns,0.8928
spu_slice,power_mw,18.9417
spu_slice,setup_slack_ns,0.040065
spu_slice,synth_cells,18375
spu_slice,timed_endpoints,17862
spu_slice,wire_length_um,148980
spu_slice_compact,bench_bank_latency_cycles,7
spu_slice_compact,bench_bank_latency_spread,0
spu_slice_compact,bench_stubs_per_crossing,24
spu_slice_compact,cell_area_um2,3557.8
spu_slice_compact,core_area_um2,7833.54
spu_slice_compact,die_area_um2,8242.72
spu_slice_compact,excepted_endpoints,0
spu_slice_compact,exceptions,4
spu_slice_compact,hold_slack_ns,0.013533
spu_slice_compact,period_ns,0.8928
spu_slice_compact,power_mw,13.7147
spu_slice_compact,setup_slack_ns,0.049353
spu_slice_compact,synth_cells,17555
spu_slice_compact,timed_endpoints,17910
spu_slice_compact,wire_length_um,133946
spu_slice_lp,bench_bank_latency_cycles,7
spu_slice_lp,bench_bank_latency_spread,0
spu_slice_lp,bench_stubs_per_crossing,24
spu_slice_lp,cell_area_um2,3677.25
spu_slice_lp,core_area_um2,9258.88
spu_slice_lp,die_area_um2,9704.45
spu_slice_lp,excepted_endpoints,0
spu_slice_lp,exceptions,4
spu_slice_lp,hold_slack_ns,0.014671
spu_slice_lp,period_ns,0.8928
spu_slice_lp,power_mw,14.1
spu_slice_lp,setup_slack_ns,0.03878
spu_slice_lp,synth_cells,17472
spu_slice_lp,timed_endpoints,17886
spu_slice_lp,wire_length_um,150400
spu_slice_spare,bench_bank_latency_cycles,7
spu_slice_spare,bench_bank_latency_spread,0
spu_slice_spare,bench_stubs_per_crossing,24
spu_slice_spare,cell_area_um2,3667.21
spu_slice_spare,core_area_um2,9258.88
spu_slice_spare,die_area_um2,9704.45
spu_slice_spare,excepted_endpoints,0
spu_slice_spare,exceptions,4
spu_slice_spare,hold_slack_ns,0.013596
spu_slice_spare,period_ns,0.8928
spu_slice_spare,power_mw,18.9828
spu_slice_spare,setup_slack_ns,0.038778
spu_slice_spare,synth_cells,18375
spu_slice_spare,timed_endpoints,17862
spu_slice_spare,wire_length_um,149469
spu_top,bench_bank_latency_cycles,7
spu_top,bench_bank_latency_spread,0
spu_top,bench_stubs_per_crossing,24
spu_top,cell_area_um2,3104.23
spu_top,core_area_um2,110349
spu_top,die_area_um2,110349
spu_top,excepted_endpoints,284
spu_top,exceptions,12
spu_top,hold_slack_ns,0.012697
spu_top,max_delays_ns,0.8928
spu_top,period_ns,0.8928
spu_top,power_mw,156.609
spu_top,setup_slack_ns,0.059177
spu_top,synth_cells,11695
spu_top,timed_endpoints,15684
spu_top,wire_length_um,332514
spu_top_compact,bench_bank_latency_cycles,7
spu_top_compact,bench_bank_latency_spread,0
spu_top_compact,bench_stubs_per_crossing,24
spu_top_compact,cell_area_um2,3157.97
spu_top_compact,core_area_um2,93153.4
spu_top_compact,die_area_um2,93153.4
spu_top_compact,excepted_endpoints,284
spu_top_compact,exceptions,12
spu_top_compact,hold_slack_ns,0.01596
spu_top_compact,max_delays_ns,0.8928
spu_top_compact,period_ns,0.8928
spu_top_compact,power_mw,114.74
spu_top_compact,setup_slack_ns,0.045624
spu_top_compact,synth_cells,11833
spu_top_compact,timed_endpoints,15748
spu_top_compact,wire_length_um,308998
spu_top_eco1,bench_bank_latency_cycles,7
spu_top_eco1,bench_bank_latency_spread,0
spu_top_eco1,bench_stubs_per_crossing,24
spu_top_eco1,cell_area_um2,3126.86
spu_top_eco1,core_area_um2,110349
spu_top_eco1,die_area_um2,110349
spu_top_eco1,excepted_endpoints,284
spu_top_eco1,exceptions,12
spu_top_eco1,hold_slack_ns,0.012693
spu_top_eco1,max_delays_ns,0.8928
spu_top_eco1,period_ns,0.8928
spu_top_eco1,power_mw,156.636
spu_top_eco1,setup_slack_ns,0.012171
spu_top_eco1,synth_cells,11811
spu_top_eco1,timed_endpoints,15748
spu_top_eco1,wire_length_um,341643
spu_top_eco2,bench_bank_latency_cycles,7
spu_top_eco2,bench_bank_latency_spread,0
spu_top_eco2,bench_stubs_per_crossing,24
spu_top_eco2,cell_area_um2,3179.05
spu_top_eco2,core_area_um2,110349
spu_top_eco2,die_area_um2,110349
spu_top_eco2,excepted_endpoints,284
spu_top_eco2,exceptions,12
spu_top_eco2,hold_slack_ns,0.012551
spu_top_eco2,max_delays_ns,0.8928
spu_top_eco2,period_ns,0.8928
spu_top_eco2,power_mw,156.984
spu_top_eco2,setup_slack_ns,0.012197
spu_top_eco2,synth_cells,11850
spu_top_eco2,timed_endpoints,15748
spu_top_eco2,wire_length_um,345127
spu_top_lp,bench_bank_latency_cycles,7
spu_top_lp,bench_bank_latency_spread,0
spu_top_lp,bench_stubs_per_crossing,24
spu_top_lp,cell_area_um2,3179.05
spu_top_lp,core_area_um2,110349
spu_top_lp,die_area_um2,110349
spu_top_lp,excepted_endpoints,284
spu_top_lp,exceptions,12
spu_top_lp,hold_slack_ns,0.012552
spu_top_lp,max_delays_ns,0.8928
spu_top_lp,period_ns,0.8928
spu_top_lp,power_mw,117.922
spu_top_lp,setup_slack_ns,0.012197
spu_top_lp,synth_cells,12333
spu_top_lp,timed_endpoints,15748
spu_top_lp,wire_length_um,345126
spu_top_spare,bench_bank_latency_cycles,7
spu_top_spare,bench_bank_latency_spread,0
spu_top_spare,bench_stubs_per_crossing,24
spu_top_spare,cell_area_um2,3179.05
spu_top_spare,core_area_um2,110349
spu_top_spare,die_area_um2,110349
spu_top_spare,excepted_endpoints,284
spu_top_spare,exceptions,12
spu_top_spare,hold_slack_ns,0.012552
spu_top_spare,max_delays_ns,0.8928
spu_top_spare,period_ns,0.8928
spu_top_spare,power_mw,156.983
spu_top_spare,setup_slack_ns,0.01217
spu_top_spare,synth_cells,11811
spu_top_spare,timed_endpoints,15748
spu_top_spare,wire_length_um,342082
