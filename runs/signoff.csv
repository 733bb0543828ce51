name,figure,value
chabahar_cor,bench_cycles,32741
chabahar_cor,bench_products_per_cycle,512
chabahar_cor,cell_area_um2,3292.41
chabahar_cor,core_area_um2,61392
chabahar_cor,die_area_um2,62473.8
chabahar_cor,excepted_endpoints,4128
chabahar_cor,exceptions,8
chabahar_cor,hold_slack_ns,0.009615
chabahar_cor,max_delays_ns,10.941
chabahar_cor,period_ns,0.941
chabahar_cor,power_mw,93.1613
chabahar_cor,setup_slack_ns,0.125082
chabahar_cor,synth_cells,13942
chabahar_cor,timed_endpoints,18761
chabahar_cor,wire_length_um,166094
chabahar_cor_eco1,bench_cycles,32741
chabahar_cor_eco1,bench_products_per_cycle,512
chabahar_cor_eco1,cell_area_um2,3145.3
chabahar_cor_eco1,core_area_um2,61392
chabahar_cor_eco1,die_area_um2,62473.8
chabahar_cor_eco1,excepted_endpoints,3934
chabahar_cor_eco1,exceptions,8
chabahar_cor_eco1,hold_slack_ns,0.01167
chabahar_cor_eco1,max_delays_ns,10.941
chabahar_cor_eco1,period_ns,0.941
chabahar_cor_eco1,power_mw,119.738
chabahar_cor_eco1,setup_slack_ns,0.130587
chabahar_cor_eco1,synth_cells,14439
chabahar_cor_eco1,timed_endpoints,18925
chabahar_cor_eco1,wire_length_um,172672
cor_tile,bench_cycles,32741
cor_tile,bench_products_per_cycle,512
cor_tile,cell_area_um2,1642.55
cor_tile,core_area_um2,1963.05
cor_tile,die_area_um2,2159.12
cor_tile,excepted_endpoints,0
cor_tile,exceptions,2
cor_tile,hold_slack_ns,0.011573
cor_tile,period_ns,0.941
cor_tile,power_mw,4.62363
cor_tile,setup_slack_ns,0.03148
cor_tile,synth_cells,9728
cor_tile,timed_endpoints,8972
cor_tile,wire_length_um,25087.4
