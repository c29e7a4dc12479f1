name,figure,value
hsb_chip,bench_latency_over_line_cycles,-62.6
hsb_chip,bench_mpixels_per_s,227.29
hsb_chip,cell_area_um2,1.71327e+06
hsb_chip,core_area_um2,3.5036e+06
hsb_chip,die_area_um2,6.31517e+06
hsb_chip,excepted_endpoints,23454
hsb_chip,exceptions,28
hsb_chip,hold_slack_ns,0.051686
hsb_chip,max_delays_ns,74.792
hsb_chip,period_ns,6.5104
hsb_chip,power_mw,187.403
hsb_chip,setup_slack_ns,0.209723
hsb_chip,synth_cells,72491
hsb_chip,timed_endpoints,140384
hsb_chip,wire_length_um,6.509e+06
hsb_chip_eco1,bench_latency_over_line_cycles,-62.6
hsb_chip_eco1,bench_mpixels_per_s,227.29
hsb_chip_eco1,cell_area_um2,1.71547e+06
hsb_chip_eco1,core_area_um2,3.5036e+06
hsb_chip_eco1,die_area_um2,6.31517e+06
hsb_chip_eco1,excepted_endpoints,23466
hsb_chip_eco1,exceptions,28
hsb_chip_eco1,hold_slack_ns,0.049908
hsb_chip_eco1,max_delays_ns,74.792
hsb_chip_eco1,period_ns,6.5104
hsb_chip_eco1,power_mw,187.486
hsb_chip_eco1,setup_slack_ns,0.203249
hsb_chip_eco1,synth_cells,72515
hsb_chip_eco1,timed_endpoints,140420
hsb_chip_eco1,wire_length_um,6.52759e+06
hsb_chip_eco2,bench_latency_over_line_cycles,-62.6
hsb_chip_eco2,bench_mpixels_per_s,227.29
hsb_chip_eco2,cell_area_um2,1.72474e+06
hsb_chip_eco2,core_area_um2,3.5036e+06
hsb_chip_eco2,die_area_um2,6.31517e+06
hsb_chip_eco2,excepted_endpoints,23466
hsb_chip_eco2,exceptions,28
hsb_chip_eco2,hold_slack_ns,0.049888
hsb_chip_eco2,max_delays_ns,74.792
hsb_chip_eco2,period_ns,6.5104
hsb_chip_eco2,power_mw,187.507
hsb_chip_eco2,setup_slack_ns,0.203245
hsb_chip_eco2,synth_cells,72515
hsb_chip_eco2,timed_endpoints,140420
hsb_chip_eco2,wire_length_um,6.53606e+06
hsb_chip_eco3,bench_latency_over_line_cycles,-62.6
hsb_chip_eco3,bench_mpixels_per_s,227.29
hsb_chip_eco3,cell_area_um2,1.72514e+06
hsb_chip_eco3,core_area_um2,3.5036e+06
hsb_chip_eco3,die_area_um2,6.31517e+06
hsb_chip_eco3,excepted_endpoints,23454
hsb_chip_eco3,exceptions,28
hsb_chip_eco3,hold_slack_ns,0.049776
hsb_chip_eco3,max_delays_ns,74.792
hsb_chip_eco3,period_ns,6.5104
hsb_chip_eco3,power_mw,187.541
hsb_chip_eco3,setup_slack_ns,0.203427
hsb_chip_eco3,synth_cells,72642
hsb_chip_eco3,timed_endpoints,140416
hsb_chip_eco3,wire_length_um,6.5494e+06
