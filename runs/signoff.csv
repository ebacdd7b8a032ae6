name,figure,value
pune_hre,bench_acq_drops,0
pune_hre,bench_axi_collisions,15
pune_hre,bench_cycles,21357
pune_hre,bench_fifo_peak,1
pune_hre,bench_overwrite_all_lost,5
pune_hre,bench_overwrite_complete,5
pune_hre,bench_overwrite_partly_lost,10
pune_hre,bench_races_reopen_boundary,-15
pune_hre,bench_races_reopen_critical,2
pune_hre,bench_races_reopen_trials,96
pune_hre,bench_races_skip_at_bank_change,8
pune_hre,bench_races_skip_complete,148
pune_hre,bench_races_skip_crossings,6
pune_hre,bench_races_skip_lost,140
pune_hre,bench_races_skip_trials,288
pune_hre,bench_ras_stall_fraction,0.083
pune_hre,bench_ras_stalls,1459
pune_hre,bench_ras_valid_fraction,0.553
pune_hre,bench_replay_rate,1.856
pune_hre,bench_segments_closed,28
pune_hre,bench_windows,27
pune_hre,cell_area_um2,445154
pune_hre,core_area_um2,3.61011e+06
pune_hre,die_area_um2,3.69573e+06
pune_hre,excepted_endpoints,548
pune_hre,exceptions,14
pune_hre,hold_slack_ns,0.074703
pune_hre,max_delays_ns,12.5
pune_hre,period_ns,12.5
pune_hre,power_mw,78.3041
pune_hre,setup_slack_ns,0.371523
pune_hre,synth_cells,24300
pune_hre,timed_endpoints,34381
pune_hre,wire_length_um,2.61225e+06
