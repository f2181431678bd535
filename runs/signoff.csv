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
