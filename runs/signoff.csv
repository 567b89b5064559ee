name,figure,value
adak_pme,bench_burst_bytes_per_cycle,2.697
adak_pme,bench_bytes_per_cycle,3.992
adak_pme,bench_clear_bytes_per_cycle,3.935
adak_pme,cell_area_um2,3220.18
adak_pme,core_area_um2,126380
adak_pme,die_area_um2,126398
adak_pme,excepted_endpoints,237
adak_pme,exceptions,13
adak_pme,hold_slack_ns,0.007726
adak_pme,max_delays_ns,2.711
adak_pme,period_ns,1.111
adak_pme,power_mw,258.858
adak_pme,setup_slack_ns,0.034858
adak_pme,synth_cells,14244
adak_pme,timed_endpoints,22861
adak_pme,wire_length_um,241472
adak_pme-a0,bench_burst_bytes_per_cycle,2.697
adak_pme-a0,bench_bytes_per_cycle,3.992
adak_pme-a0,bench_clear_bytes_per_cycle,3.932
adak_pme-a0,cell_area_um2,3231.73
adak_pme-a0,core_area_um2,126380
adak_pme-a0,die_area_um2,126398
adak_pme-a0,excepted_endpoints,237
adak_pme-a0,exceptions,13
adak_pme-a0,hold_slack_ns,0.009825
adak_pme-a0,max_delays_ns,2.711
adak_pme-a0,period_ns,1.111
adak_pme-a0,power_mw,255.21
adak_pme-a0,setup_slack_ns,0.02881
adak_pme-a0,synth_cells,14029
adak_pme-a0,timed_endpoints,22829
adak_pme-a0,wire_length_um,244235
pme_hub,cell_area_um2,3873.28
pme_hub,core_area_um2,17401.2
pme_hub,die_area_um2,18290.2
pme_hub,excepted_endpoints,4
pme_hub,exceptions,5
pme_hub,hold_slack_ns,0.007797
pme_hub,period_ns,1.111
pme_hub,power_mw,26.013
pme_hub,setup_slack_ns,0.063351
pme_hub,synth_cells,16399
pme_hub,timed_endpoints,22426
pme_hub,wire_length_um,550242
pme_slice,bench_burst_bytes_per_cycle,2.697
pme_slice,bench_bytes_per_cycle,3.992
pme_slice,bench_clear_bytes_per_cycle,3.935
pme_slice,cell_area_um2,2785.19
pme_slice,core_area_um2,20324.9
pme_slice,die_area_um2,20957.4
pme_slice,excepted_endpoints,4
pme_slice,exceptions,5
pme_slice,hold_slack_ns,0.007436
pme_slice,period_ns,1.111
pme_slice,power_mw,56.2453
pme_slice,setup_slack_ns,0.12157
pme_slice,synth_cells,12706
pme_slice,timed_endpoints,18318
pme_slice,wire_length_um,317712
pme_slice-a0,bench_burst_bytes_per_cycle,2.697
pme_slice-a0,bench_bytes_per_cycle,3.992
pme_slice-a0,bench_clear_bytes_per_cycle,3.932
pme_slice-a0,cell_area_um2,1915.43
pme_slice-a0,core_area_um2,20324.9
pme_slice-a0,die_area_um2,20957.4
pme_slice-a0,excepted_endpoints,4
pme_slice-a0,exceptions,5
pme_slice-a0,hold_slack_ns,0.006914
pme_slice-a0,period_ns,1.111
pme_slice-a0,power_mw,55.349
pme_slice-a0,setup_slack_ns,0.219485
pme_slice-a0,synth_cells,9104
pme_slice-a0,timed_endpoints,13064
pme_slice-a0,wire_length_um,260566
