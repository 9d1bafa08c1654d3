name,figure,value
msm_slice,bench_cycles,6431
msm_slice,bench_updates_per_kcycle,994
msm_slice,cell_area_um2,9449.91
msm_slice,core_area_um2,67430.1
msm_slice,die_area_um2,69724.1
msm_slice,excepted_endpoints,394
msm_slice,exceptions,18
msm_slice,hold_slack_ns,0.012091
msm_slice,max_delays_ns,3.5
msm_slice,period_ns,1
msm_slice,power_mw,228.159
msm_slice,setup_slack_ns,0.001768
msm_slice,synth_cells,47165
msm_slice,timed_endpoints,80005
msm_slice,wire_length_um,968806
msm_slice_b,bench_cycles,6431
msm_slice_b,bench_updates_per_kcycle,994
msm_slice_b,cell_area_um2,9485.35
msm_slice_b,core_area_um2,67430.1
msm_slice_b,die_area_um2,69724.1
msm_slice_b,excepted_endpoints,394
msm_slice_b,exceptions,18
msm_slice_b,hold_slack_ns,0.002099
msm_slice_b,max_delays_ns,3.5
msm_slice_b,period_ns,1
msm_slice_b,power_mw,228.18
msm_slice_b,setup_slack_ns,0.00919
msm_slice_b,synth_cells,47165
msm_slice_b,timed_endpoints,80005
msm_slice_b,wire_length_um,966071
msm_slice_compact,bench_cycles,6431
msm_slice_compact,bench_updates_per_kcycle,994
msm_slice_compact,cell_area_um2,9677.42
msm_slice_compact,core_area_um2,57726.3
msm_slice_compact,die_area_um2,59850.3
msm_slice_compact,excepted_endpoints,394
msm_slice_compact,exceptions,18
msm_slice_compact,hold_slack_ns,0.00206
msm_slice_compact,max_delays_ns,3
msm_slice_compact,period_ns,1
msm_slice_compact,power_mw,228.952
msm_slice_compact,setup_slack_ns,0.039114
msm_slice_compact,synth_cells,47212
msm_slice_compact,timed_endpoints,79999
msm_slice_compact,wire_length_um,947857
