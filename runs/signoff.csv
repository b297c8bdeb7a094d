name,figure,value
bael_npu,bench_tile_cycles,9216
bael_npu,cell_area_um2,8057.62
bael_npu,core_area_um2,32943.6
bael_npu,die_area_um2,34865.3
bael_npu,excepted_endpoints,2688
bael_npu,exceptions,12
bael_npu,hold_slack_ns,0.009928
bael_npu,max_delays_ns,5.889
bael_npu,period_ns,0.889
bael_npu,power_mw,73.6347
bael_npu,setup_slack_ns,0.064797
bael_npu,synth_cells,43862
bael_npu,timed_endpoints,48029
bael_npu,wire_length_um,546980
bael_npu_1250mhz,bench_tile_cycles,9216
bael_npu_1250mhz,cell_area_um2,8268.04
bael_npu_1250mhz,core_area_um2,32943.6
bael_npu_1250mhz,die_area_um2,34865.3
bael_npu_1250mhz,excepted_endpoints,2688
bael_npu_1250mhz,exceptions,16
bael_npu_1250mhz,hold_slack_ns,0.008536
bael_npu_1250mhz,max_delays_ns,6.689
bael_npu_1250mhz,period_ns,0.8
bael_npu_1250mhz,power_mw,81.9993
bael_npu_1250mhz,setup_slack_ns,0.02495
bael_npu_1250mhz,synth_cells,43973
bael_npu_1250mhz,timed_endpoints,48029
bael_npu_1250mhz,wire_length_um,554347
bael_npu_five_lanes,bench_tile_cycles,7488
bael_npu_five_lanes,cell_area_um2,9524.24
bael_npu_five_lanes,cell_energy_nj,2894.71
bael_npu_five_lanes,cell_power_mw,20.6881
bael_npu_five_lanes,core_area_um2,34117.2
bael_npu_five_lanes,die_area_um2,36072.1
bael_npu_five_lanes,excepted_endpoints,2724
bael_npu_five_lanes,exceptions,12
bael_npu_five_lanes,hold_slack_ns,0.011983
bael_npu_five_lanes,max_delays_ns,5.889
bael_npu_five_lanes,period_ns,0.889
bael_npu_five_lanes,power_mw,72.4429
bael_npu_five_lanes,setup_slack_ns,0.045712
bael_npu_five_lanes,synth_cells,46679
bael_npu_five_lanes,timed_endpoints,54351
bael_npu_five_lanes,wire_length_um,584564
bael_npu_low_power,bench_tile_cycles,9216
bael_npu_low_power,cell_area_um2,7801.47
bael_npu_low_power,cell_power_mw,18.3694
bael_npu_low_power,core_area_um2,32943.6
bael_npu_low_power,die_area_um2,34865.3
bael_npu_low_power,excepted_endpoints,2688
bael_npu_low_power,exceptions,12
bael_npu_low_power,hold_slack_ns,0.01058
bael_npu_low_power,max_delays_ns,5.889
bael_npu_low_power,period_ns,0.889
bael_npu_low_power,power_mw,70.0734
bael_npu_low_power,setup_slack_ns,0.053367
bael_npu_low_power,synth_cells,40996
bael_npu_low_power,timed_endpoints,48207
bael_npu_low_power,wire_length_um,506185
bael_npu_spare_cells,bench_tile_cycles,9216
bael_npu_spare_cells,cell_area_um2,8225.13
bael_npu_spare_cells,cell_power_mw,18.736
bael_npu_spare_cells,core_area_um2,32943.6
bael_npu_spare_cells,die_area_um2,34865.3
bael_npu_spare_cells,excepted_endpoints,2688
bael_npu_spare_cells,exceptions,12
bael_npu_spare_cells,hold_slack_ns,0.010679
bael_npu_spare_cells,max_delays_ns,5.889
bael_npu_spare_cells,period_ns,0.889
bael_npu_spare_cells,power_mw,70.4384
bael_npu_spare_cells,setup_slack_ns,0.020257
bael_npu_spare_cells,synth_cells,40996
bael_npu_spare_cells,timed_endpoints,48385
bael_npu_spare_cells,wire_length_um,512000
bael_npu_symmetric_saturation,bench_tile_cycles,9216
bael_npu_symmetric_saturation,cell_area_um2,8060.77
bael_npu_symmetric_saturation,core_area_um2,32943.6
bael_npu_symmetric_saturation,die_area_um2,34865.3
bael_npu_symmetric_saturation,excepted_endpoints,2688
bael_npu_symmetric_saturation,exceptions,12
bael_npu_symmetric_saturation,hold_slack_ns,0.009922
bael_npu_symmetric_saturation,max_delays_ns,5.889
bael_npu_symmetric_saturation,period_ns,0.889
bael_npu_symmetric_saturation,power_mw,73.641
bael_npu_symmetric_saturation,setup_slack_ns,0.0639
bael_npu_symmetric_saturation,synth_cells,43970
bael_npu_symmetric_saturation,timed_endpoints,48029
bael_npu_symmetric_saturation,wire_length_um,548066
bael_npu_tile_hold,bench_tile_cycles,9216
bael_npu_tile_hold,cell_area_um2,8225.13
bael_npu_tile_hold,cell_power_mw,18.7371
bael_npu_tile_hold,core_area_um2,32943.6
bael_npu_tile_hold,die_area_um2,34865.3
bael_npu_tile_hold,excepted_endpoints,2690
bael_npu_tile_hold,exceptions,12
bael_npu_tile_hold,hold_slack_ns,0.010679
bael_npu_tile_hold,max_delays_ns,5.889
bael_npu_tile_hold,period_ns,0.889
bael_npu_tile_hold,power_mw,70.4395
bael_npu_tile_hold,setup_slack_ns,0.019805
bael_npu_tile_hold,synth_cells,41034
bael_npu_tile_hold,timed_endpoints,48387
bael_npu_tile_hold,wire_length_um,512919
