name,figure,value
gulbene_ctd,bench_cycles,81779
gulbene_ctd,bench_engine_bins_per_cycle,0.5582
gulbene_ctd,cell_area_um2,10089
gulbene_ctd,core_area_um2,35573.5
gulbene_ctd,die_area_um2,36393.4
gulbene_ctd,excepted_endpoints,812
gulbene_ctd,exceptions,11
gulbene_ctd,hold_slack_ns,0.013042
gulbene_ctd,max_delays_ns,1.176
gulbene_ctd,period_ns,1.176
gulbene_ctd,power_mw,99.3859
gulbene_ctd,setup_slack_ns,0.068131
gulbene_ctd,synth_cells,51279
gulbene_ctd,timed_endpoints,59105
gulbene_ctd,wire_length_um,515822
gulbene_ctd4,bench_cycles,67790
gulbene_ctd4,bench_engine_bins_per_cycle,0.5576
gulbene_ctd4,cell_area_um2,13482
gulbene_ctd4,core_area_um2,43868.2
gulbene_ctd4,die_area_um2,44784.6
gulbene_ctd4,excepted_endpoints,940
gulbene_ctd4,exceptions,11
gulbene_ctd4,hold_slack_ns,0.012815
gulbene_ctd4,max_delays_ns,1.176
gulbene_ctd4,period_ns,1.176
gulbene_ctd4,power_mw,109.712
gulbene_ctd4,setup_slack_ns,0.064264
gulbene_ctd4,synth_cells,69771
gulbene_ctd4,timed_endpoints,77792
gulbene_ctd4,wire_length_um,657331
gulbene_ctd4_revb,bench_cycles,67790
gulbene_ctd4_revb,bench_engine_bins_per_cycle,0.5576
gulbene_ctd4_revb,cell_area_um2,13482
gulbene_ctd4_revb,core_area_um2,43868.2
gulbene_ctd4_revb,die_area_um2,44784.6
gulbene_ctd4_revb,excepted_endpoints,944
gulbene_ctd4_revb,exceptions,11
gulbene_ctd4_revb,hold_slack_ns,0.012837
gulbene_ctd4_revb,max_delays_ns,1.176
gulbene_ctd4_revb,period_ns,1.176
gulbene_ctd4_revb,power_mw,109.704
gulbene_ctd4_revb,setup_slack_ns,0.057953
gulbene_ctd4_revb,synth_cells,69336
gulbene_ctd4_revb,timed_endpoints,77796
gulbene_ctd4_revb,wire_length_um,662642
gulbene_ctd_revb,bench_cycles,81779
gulbene_ctd_revb,bench_engine_bins_per_cycle,0.5582
gulbene_ctd_revb,cell_area_um2,10089
gulbene_ctd_revb,core_area_um2,35573.5
gulbene_ctd_revb,die_area_um2,36393.4
gulbene_ctd_revb,excepted_endpoints,816
gulbene_ctd_revb,exceptions,11
gulbene_ctd_revb,hold_slack_ns,0.013042
gulbene_ctd_revb,max_delays_ns,1.176
gulbene_ctd_revb,period_ns,1.176
gulbene_ctd_revb,power_mw,99.38
gulbene_ctd_revb,setup_slack_ns,0.068127
gulbene_ctd_revb,synth_cells,51431
gulbene_ctd_revb,timed_endpoints,59109
gulbene_ctd_revb,wire_length_um,519130
