name,figure,value
rmsc,bench_block_cycles,256
rmsc,bench_block_cycles_lat400,256
rmsc,bench_block_cycles_lat600,259
rmsc,bench_block_cycles_lat800,283
rmsc,bench_block_mean_cycles,256.4
rmsc,bench_block_mean_cycles_lat400,256.4
rmsc,bench_block_mean_cycles_lat600,291.1
rmsc,bench_block_mean_cycles_lat800,331.6
rmsc,bench_frame_cycles,27703
rmsc,cell_area_um2,8030.71
rmsc,core_area_um2,27322.6
rmsc,die_area_um2,28811.1
rmsc,excepted_endpoints,1164
rmsc,exceptions,20
rmsc,hold_slack_ns,0.00472
rmsc,max_delays_ns,12.909
rmsc,period_ns,0.909
rmsc,power_mw,67.5295
rmsc,setup_slack_ns,0.023269
rmsc,synth_cells,44518
rmsc,timed_endpoints,37804
rmsc,wire_length_um,359217
rmsc_eco1,bench_block_cycles,256
rmsc_eco1,bench_block_cycles_lat400,256
rmsc_eco1,bench_block_cycles_lat600,259
rmsc_eco1,bench_block_cycles_lat800,283
rmsc_eco1,bench_block_mean_cycles,256.4
rmsc_eco1,bench_block_mean_cycles_lat400,256.4
rmsc_eco1,bench_block_mean_cycles_lat600,291.1
rmsc_eco1,bench_block_mean_cycles_lat800,331.6
rmsc_eco1,bench_frame_cycles,27703
rmsc_eco1,cell_area_um2,7982.89
rmsc_eco1,core_area_um2,27322.6
rmsc_eco1,die_area_um2,28811.1
rmsc_eco1,excepted_endpoints,1308
rmsc_eco1,exceptions,20
rmsc_eco1,hold_slack_ns,0.004578
rmsc_eco1,max_delays_ns,12.909
rmsc_eco1,period_ns,0.909
rmsc_eco1,power_mw,60.2871
rmsc_eco1,setup_slack_ns,0.024762
rmsc_eco1,synth_cells,44951
rmsc_eco1,timed_endpoints,38100
rmsc_eco1,wire_length_um,371083
rmsc_eco2,bench_block_cycles,256
rmsc_eco2,bench_block_cycles_f408,256
rmsc_eco2,bench_block_cycles_f533,287.25
rmsc_eco2,bench_block_cycles_f633,312.25
rmsc_eco2,bench_block_cycles_f833,361.69
rmsc_eco2,bench_block_longest_cycles,256
rmsc_eco2,bench_frame_cycles,27704
rmsc_eco2,bench_patch_cycles,388
rmsc_eco2,bench_patch_cycles_f408,494
rmsc_eco2,bench_patch_cycles_f533,616.5
rmsc_eco2,bench_patch_cycles_f633,716.5
rmsc_eco2,bench_patch_cycles_f833,914.8
rmsc_eco2,bench_row_start_cycles,306
rmsc_eco2,cell_area_um2,8009.46
rmsc_eco2,core_area_um2,27322.6
rmsc_eco2,die_area_um2,28811.1
rmsc_eco2,excepted_endpoints,1358
rmsc_eco2,exceptions,20
rmsc_eco2,hold_slack_ns,0.004611
rmsc_eco2,max_delays_ns,12.909
rmsc_eco2,period_ns,0.909
rmsc_eco2,power_mw,60.3405
rmsc_eco2,setup_slack_ns,0.024762
rmsc_eco2,synth_cells,45014
rmsc_eco2,timed_endpoints,38197
rmsc_eco2,wire_length_um,375410
rmsc_refs3,bench_block_cycles,256
rmsc_refs3,bench_block_cycles_f362,256
rmsc_refs3,bench_block_cycles_f487,287.25
rmsc_refs3,bench_block_cycles_f587,312.25
rmsc_refs3,bench_block_cycles_f787,362.25
rmsc_refs3,bench_block_longest_cycles,256
rmsc_refs3,bench_frame_cycles,29031
rmsc_refs3,bench_patch_cycles,432
rmsc_refs3,bench_patch_cycles_f362,494
rmsc_refs3,bench_patch_cycles_f487,615
rmsc_refs3,bench_patch_cycles_f587,715
rmsc_refs3,bench_patch_cycles_f787,915
rmsc_refs3,bench_row_start_cycles,466
rmsc_refs3,cell_area_um2,9788.69
rmsc_refs3,core_area_um2,35154.4
rmsc_refs3,die_area_um2,36840
rmsc_refs3,excepted_endpoints,1506
rmsc_refs3,exceptions,20
rmsc_refs3,hold_slack_ns,0.004642
rmsc_refs3,max_delays_ns,12.909
rmsc_refs3,period_ns,0.909
rmsc_refs3,power_mw,70.4525
rmsc_refs3,setup_slack_ns,0.026356
rmsc_refs3,synth_cells,48564
rmsc_refs3,timed_endpoints,47394
rmsc_refs3,wire_length_um,506428
rmsc_refs3_spares,bench_block_cycles,256
rmsc_refs3_spares,bench_block_cycles_f362,256
rmsc_refs3_spares,bench_block_cycles_f487,287.25
rmsc_refs3_spares,bench_block_cycles_f587,312.25
rmsc_refs3_spares,bench_block_cycles_f787,362.25
rmsc_refs3_spares,bench_block_longest_cycles,256
rmsc_refs3_spares,bench_frame_cycles,29031
rmsc_refs3_spares,bench_patch_cycles,432
rmsc_refs3_spares,bench_patch_cycles_f362,494
rmsc_refs3_spares,bench_patch_cycles_f487,615
rmsc_refs3_spares,bench_patch_cycles_f587,715
rmsc_refs3_spares,bench_patch_cycles_f787,915
rmsc_refs3_spares,bench_row_start_cycles,466
rmsc_refs3_spares,cell_area_um2,9969.15
rmsc_refs3_spares,core_area_um2,35154.4
rmsc_refs3_spares,die_area_um2,36840
rmsc_refs3_spares,excepted_endpoints,1506
rmsc_refs3_spares,exceptions,20
rmsc_refs3_spares,hold_slack_ns,0.00079
rmsc_refs3_spares,max_delays_ns,12.909
rmsc_refs3_spares,period_ns,0.909
rmsc_refs3_spares,power_mw,70.8644
rmsc_refs3_spares,setup_slack_ns,0.031308
rmsc_refs3_spares,synth_cells,48564
rmsc_refs3_spares,timed_endpoints,47682
rmsc_refs3_spares,wire_length_um,509204
