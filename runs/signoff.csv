name,figure,value
kangri_srt,bench_block_cycles,2048
kangri_srt,bench_engines,1
kangri_srt,bench_model_loop_cycles,42
kangri_srt,cell_area_um2,8607.84
kangri_srt,core_area_um2,273426
kangri_srt,die_area_um2,275724
kangri_srt,engine_block_cycles,2048
kangri_srt,excepted_endpoints,16
kangri_srt,exceptions,6
kangri_srt,hold_slack_ns,-0.020151
kangri_srt,max_delays_ns,1.25
kangri_srt,period_ns,1.25
kangri_srt,setup_slack_ns,-0.035279
kangri_srt,synth_cells,53350
kangri_srt,timed_endpoints,42006
kangri_srt,wire_length_um,761301
srt_carrier,bench_block_cycles,2048
srt_carrier,bench_engines,1
srt_carrier,bench_held_step_blocks,0
srt_carrier,bench_model_loop_cycles,42
srt_carrier,bench_settled_again,0
srt_carrier,bench_tap_latency,43
srt_carrier,bench_taps_checked,10240
srt_carrier,bench_transfers_taken_up_to_edge_4,7
srt_carrier,cell_area_um2,20868.9
srt_carrier,core_area_um2,40950
srt_carrier,die_area_um2,41151.6
srt_carrier,excepted_endpoints,0
srt_carrier,exceptions,4
srt_carrier,hold_slack_ns,0.019086
srt_carrier,period_ns,1.25
srt_carrier,power_mw,43.1097
srt_carrier,setup_slack_ns,-0.002166
srt_carrier,synth_cells,160628
srt_carrier,timed_endpoints,43926
srt_carrier,wire_length_um,760609
