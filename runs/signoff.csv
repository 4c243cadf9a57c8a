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
srt_carrier,bench_model_loop_cycles,42
srt_carrier,cell_area_um2,14775.9
srt_carrier,core_area_um2,28920.9
srt_carrier,die_area_um2,29090.4
srt_carrier,excepted_endpoints,0
srt_carrier,exceptions,4
srt_carrier,hold_slack_ns,0.006964
srt_carrier,period_ns,1.25
srt_carrier,power_mw,35.011
srt_carrier,setup_slack_ns,0.001383
srt_carrier,synth_cells,109797
srt_carrier,timed_endpoints,33478
srt_carrier,wire_length_um,552438
