name,figure,value
adak_pme,bench_burst_bytes_per_cycle,2.697
adak_pme,bench_bytes_per_cycle,3.992
adak_pme,bench_clear_bytes_per_cycle,3.932
adak_pme,cell_area_um2,3164.71
adak_pme,core_area_um2,139898
adak_pme,die_area_um2,139916
adak_pme,excepted_endpoints,214
adak_pme,exceptions,12
adak_pme,hold_slack_ns,0.009561
adak_pme,max_delays_ns,2.711
adak_pme,period_ns,1.111
adak_pme,power_mw,249.32
adak_pme,setup_slack_ns,0.080733
adak_pme,synth_cells,14029
adak_pme,timed_endpoints,22852
adak_pme,wire_length_um,244683
pme_hub,bench_burst_bytes_per_cycle,2.697
pme_hub,bench_bytes_per_cycle,3.992
pme_hub,bench_clear_bytes_per_cycle,3.932
pme_hub,cell_area_um2,3622.59
pme_hub,core_area_um2,22921.9
pme_hub,die_area_um2,23844
pme_hub,excepted_endpoints,0
pme_hub,exceptions,4
pme_hub,hold_slack_ns,0.006996
pme_hub,period_ns,1.111
pme_hub,power_mw,20.9268
pme_hub,setup_slack_ns,0.095294
pme_hub,synth_cells,16399
pme_hub,timed_endpoints,22430
pme_hub,wire_length_um,507571
pme_slice,bench_burst_bytes_per_cycle,2.697
pme_slice,bench_bytes_per_cycle,3.992
pme_slice,bench_clear_bytes_per_cycle,3.932
pme_slice,cell_area_um2,1895.6
pme_slice,core_area_um2,22124.9
pme_slice,die_area_um2,22779.8
pme_slice,excepted_endpoints,0
pme_slice,exceptions,4
pme_slice,hold_slack_ns,0.008056
pme_slice,period_ns,1.111
pme_slice,power_mw,55.1685
pme_slice,setup_slack_ns,0.222493
pme_slice,synth_cells,9104
pme_slice,timed_endpoints,13068
pme_slice,wire_length_um,206578
