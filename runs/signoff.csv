name,figure,value
avignon_aec,bench_bin_latency,4
avignon_aec,bench_bin_rate,1.0533
avignon_aec,bench_bin_rate_all,0.7456
avignon_aec,bench_cmd_latency,11
avignon_aec,bench_cycles,17863
avignon_aec,bench_short_slices_bin_rate,0.9688
avignon_aec,bench_wide_skip_bin_rate,0.2184
avignon_aec,cell_area_um2,1.31945e+06
avignon_aec,core_area_um2,4.17153e+06
avignon_aec,die_area_um2,4.26017e+06
avignon_aec,excepted_endpoints,27528
avignon_aec,exceptions,8
avignon_aec,hold_slack_ns,0.073368
avignon_aec,max_delays_ns,57.39
avignon_aec,outline_aspect,1.6
avignon_aec,period_ns,8.695
avignon_aec,power_mw,25.0286
avignon_aec,setup_slack_ns,0.210563
avignon_aec,synth_cells,72071
avignon_aec,timed_endpoints,58301
avignon_aec,wire_length_um,5.02732e+06
avignon_aec_2.4,bench_bin_latency,5
avignon_aec_2.4,bench_bin_rate,1.0468
avignon_aec_2.4,bench_bin_rate_all,0.7404
avignon_aec_2.4,bench_cmd_latency,11
avignon_aec_2.4,bench_cycles,17987
avignon_aec_2.4,bench_short_slices_bin_rate,0.9584
avignon_aec_2.4,bench_wide_skip_bin_rate,0.2182
avignon_aec_2.4,cell_area_um2,1.29689e+06
avignon_aec_2.4,core_area_um2,4.17153e+06
avignon_aec_2.4,die_area_um2,4.26017e+06
avignon_aec_2.4,excepted_endpoints,27398
avignon_aec_2.4,exceptions,8
avignon_aec_2.4,hold_slack_ns,0.081396
avignon_aec_2.4,max_delays_ns,57.39
avignon_aec_2.4,outline_aspect,1.6
avignon_aec_2.4,period_ns,8.695
avignon_aec_2.4,power_mw,24.7014
avignon_aec_2.4,setup_slack_ns,0.180286
avignon_aec_2.4,synth_cells,69728
avignon_aec_2.4,timed_endpoints,57861
avignon_aec_2.4,wire_length_um,5.01987e+06
avignon_aec_eco,bench_bin_latency,5
avignon_aec_eco,bench_bin_rate,1.0468
avignon_aec_eco,bench_bin_rate_all,0.7404
avignon_aec_eco,bench_cmd_latency,11
avignon_aec_eco,bench_cycles,17987
avignon_aec_eco,bench_short_slices_bin_rate,0.9584
avignon_aec_eco,bench_wide_skip_bin_rate,0.2182
avignon_aec_eco,cell_area_um2,1.29689e+06
avignon_aec_eco,core_area_um2,4.17153e+06
avignon_aec_eco,die_area_um2,4.26017e+06
avignon_aec_eco,excepted_endpoints,27394
avignon_aec_eco,exceptions,8
avignon_aec_eco,hold_slack_ns,0.080749
avignon_aec_eco,max_delays_ns,57.39
avignon_aec_eco,outline_aspect,1.6
avignon_aec_eco,period_ns,8.695
avignon_aec_eco,power_mw,25.0849
avignon_aec_eco,setup_slack_ns,0.370313
avignon_aec_eco,synth_cells,70187
avignon_aec_eco,timed_endpoints,57858
avignon_aec_eco,wire_length_um,5.01628e+06
