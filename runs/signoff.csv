name,figure,value
achillea_fme,bench_cycles_per_block,323
achillea_fme,bench_cycles_per_tile,323
achillea_fme,bench_cycles_per_tile_32x32,316
achillea_fme,cell_area_um2,17228
achillea_fme,core_area_um2,54429.8
achillea_fme,die_area_um2,56493.9
achillea_fme,excepted_endpoints,180
achillea_fme,exceptions,16
achillea_fme,hold_slack_ns,0.009131
achillea_fme,max_delays_ns,10.714
achillea_fme,period_ns,0.714
achillea_fme,power_mw,146.685
achillea_fme,setup_slack_ns,0.001655
achillea_fme,synth_cells,103213
achillea_fme,timed_endpoints,77808
achillea_fme,wire_length_um,805013
achillea_fme_eco,bench_barrier_start_lower_cycles,4
achillea_fme_eco,bench_barrier_start_upper_cycles,10
achillea_fme_eco,bench_cycles_per_block,323
achillea_fme_eco,bench_cycles_per_tile,323
achillea_fme_eco,bench_cycles_per_tile_32x32,316
achillea_fme_eco,cell_area_um2,17237
achillea_fme_eco,core_area_um2,54429.8
achillea_fme_eco,die_area_um2,56493.9
achillea_fme_eco,excepted_endpoints,192
achillea_fme_eco,exceptions,18
achillea_fme_eco,hold_slack_ns,0.009261
achillea_fme_eco,max_delays_ns,10.714
achillea_fme_eco,period_ns,0.714
achillea_fme_eco,power_mw,146.706
achillea_fme_eco,setup_slack_ns,0.00063
achillea_fme_eco,synth_cells,101917
achillea_fme_eco,timed_endpoints,77856
achillea_fme_eco,wire_length_um,807107
achillea_fme_metal,bench_barrier_start_lower_cycles,4
achillea_fme_metal,bench_barrier_start_upper_cycles,10
achillea_fme_metal,bench_cycles_per_block,323
achillea_fme_metal,bench_cycles_per_tile,323
achillea_fme_metal,bench_cycles_per_tile_32x32,316
achillea_fme_metal,cell_area_um2,17540.6
achillea_fme_metal,core_area_um2,54429.8
achillea_fme_metal,die_area_um2,56493.9
achillea_fme_metal,excepted_endpoints,192
achillea_fme_metal,exceptions,18
achillea_fme_metal,hold_slack_ns,0.008898
achillea_fme_metal,max_delays_ns,10.714
achillea_fme_metal,period_ns,0.714
achillea_fme_metal,power_mw,147.293
achillea_fme_metal,setup_slack_ns,0.003885
achillea_fme_metal,synth_cells,104740
achillea_fme_metal,timed_endpoints,78615
achillea_fme_metal,wire_length_um,811514
achillea_fme_spare,bench_barrier_start_lower_cycles,4
achillea_fme_spare,bench_barrier_start_upper_cycles,10
achillea_fme_spare,bench_cycles_per_block,323
achillea_fme_spare,bench_cycles_per_tile,323
achillea_fme_spare,bench_cycles_per_tile_32x32,316
achillea_fme_spare,cell_area_um2,17540.6
achillea_fme_spare,core_area_um2,54429.8
achillea_fme_spare,die_area_um2,56493.9
achillea_fme_spare,excepted_endpoints,192
achillea_fme_spare,exceptions,18
achillea_fme_spare,hold_slack_ns,0.008898
achillea_fme_spare,max_delays_ns,10.714
achillea_fme_spare,period_ns,0.714
achillea_fme_spare,power_mw,147.292
achillea_fme_spare,setup_slack_ns,0.002398
achillea_fme_spare,synth_cells,101917
achillea_fme_spare,timed_endpoints,78592
achillea_fme_spare,wire_length_um,811026
