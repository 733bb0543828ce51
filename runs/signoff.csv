name,figure,value
chabahar_cor,bench_cycles,32741
chabahar_cor,bench_products_per_cycle,512
chabahar_cor,cell_area_um2,3053.04
chabahar_cor,core_area_um2,75137.6
chabahar_cor,die_area_um2,76330.6
chabahar_cor,excepted_endpoints,3936
chabahar_cor,exceptions,8
chabahar_cor,hold_slack_ns,0.007529
chabahar_cor,max_delays_ns,10.941
chabahar_cor,period_ns,0.941
chabahar_cor,power_mw,119.419
chabahar_cor,setup_slack_ns,0.134991
chabahar_cor,synth_cells,14305
chabahar_cor,timed_endpoints,18857
chabahar_cor,wire_length_um,163508
cor_tile,bench_cycles,32741
cor_tile,bench_products_per_cycle,512
cor_tile,cell_area_um2,1537.14
cor_tile,core_area_um2,2454.69
cor_tile,die_area_um2,2673.39
cor_tile,excepted_endpoints,0
cor_tile,exceptions,2
cor_tile,hold_slack_ns,0.008416
cor_tile,period_ns,0.941
cor_tile,power_mw,5.50568
cor_tile,setup_slack_ns,0.009154
cor_tile,synth_cells,8760
cor_tile,timed_endpoints,8844
cor_tile,wire_length_um,24542.4
