name,figure,value
gulbene_ctd,bench_cycles,81779
gulbene_ctd,bench_engine_bins_per_cycle,0.5582
gulbene_ctd,cell_area_um2,10066.2
gulbene_ctd,core_area_um2,35573.5
gulbene_ctd,die_area_um2,36393.4
gulbene_ctd,excepted_endpoints,820
gulbene_ctd,exceptions,11
gulbene_ctd,hold_slack_ns,0.01092
gulbene_ctd,max_delays_ns,1.176
gulbene_ctd,period_ns,1.176
gulbene_ctd,power_mw,99.0076
gulbene_ctd,setup_slack_ns,0.073352
gulbene_ctd,synth_cells,51235
gulbene_ctd,timed_endpoints,59125
gulbene_ctd,wire_length_um,496251
gulbene_ctd4,bench_cycles,67790
gulbene_ctd4,bench_engine_bins_per_cycle,0.5576
gulbene_ctd4,cell_area_um2,13505.8
gulbene_ctd4,core_area_um2,43868.2
gulbene_ctd4,die_area_um2,44784.6
gulbene_ctd4,excepted_endpoints,948
gulbene_ctd4,exceptions,11
gulbene_ctd4,hold_slack_ns,0.012722
gulbene_ctd4,max_delays_ns,1.176
gulbene_ctd4,period_ns,1.176
gulbene_ctd4,power_mw,109.676
gulbene_ctd4,setup_slack_ns,0.067983
gulbene_ctd4,synth_cells,69919
gulbene_ctd4,timed_endpoints,77820
gulbene_ctd4,wire_length_um,660872
gulbene_ctd4_revb,bench_cycles,67790
gulbene_ctd4_revb,bench_engine_bins_per_cycle,0.5576
gulbene_ctd4_revb,cell_area_um2,13505.8
gulbene_ctd4_revb,core_area_um2,43868.2
gulbene_ctd4_revb,die_area_um2,44784.6
gulbene_ctd4_revb,excepted_endpoints,952
gulbene_ctd4_revb,exceptions,11
gulbene_ctd4_revb,hold_slack_ns,0.012723
gulbene_ctd4_revb,max_delays_ns,1.176
gulbene_ctd4_revb,period_ns,1.176
gulbene_ctd4_revb,power_mw,109.667
gulbene_ctd4_revb,setup_slack_ns,0.068123
gulbene_ctd4_revb,synth_cells,69539
gulbene_ctd4_revb,timed_endpoints,77824
gulbene_ctd4_revb,wire_length_um,667010
gulbene_ctd_revb,bench_cycles,81779
gulbene_ctd_revb,bench_engine_bins_per_cycle,0.5582
gulbene_ctd_revb,cell_area_um2,10066.2
gulbene_ctd_revb,core_area_um2,35573.5
gulbene_ctd_revb,die_area_um2,36393.4
gulbene_ctd_revb,excepted_endpoints,824
gulbene_ctd_revb,exceptions,11
gulbene_ctd_revb,hold_slack_ns,0.012258
gulbene_ctd_revb,max_delays_ns,1.176
gulbene_ctd_revb,period_ns,1.176
gulbene_ctd_revb,power_mw,99.0019
gulbene_ctd_revb,setup_slack_ns,0.073215
gulbene_ctd_revb,synth_cells,51801
gulbene_ctd_revb,timed_endpoints,59129
gulbene_ctd_revb,wire_length_um,500140
