name,figure,value
jamuna_kvq,bench_cycles,12692
jamuna_kvq,bench_datapaths,4
jamuna_kvq,bench_elements_per_cycle,16
jamuna_kvq,bench_elements_per_cycle_after_pause,16
jamuna_kvq,bench_elements_per_cycle_burst,16
jamuna_kvq,cell_area_um2,2684.19
jamuna_kvq,core_area_um2,111041
jamuna_kvq,die_area_um2,111041
jamuna_kvq,elements_per_datapath,4
jamuna_kvq,excepted_endpoints,0
jamuna_kvq,exceptions,2
jamuna_kvq,hold_slack_ns,0.002745
jamuna_kvq,period_ns,0.943
jamuna_kvq,power_mw,258.484
jamuna_kvq,setup_slack_ns,0.005833
jamuna_kvq,synth_cells,11153
jamuna_kvq,timed_endpoints,23778
jamuna_kvq,wire_length_um,291240
kvq_lane,bench_cycles,12692
kvq_lane,bench_datapaths,4
kvq_lane,bench_elements_per_cycle,16
kvq_lane,bench_elements_per_cycle_after_pause,16
kvq_lane,bench_elements_per_cycle_burst,16
kvq_lane,cell_area_um2,7437.2
kvq_lane,core_area_um2,17794
kvq_lane,die_area_um2,18084
kvq_lane,excepted_endpoints,0
kvq_lane,exceptions,2
kvq_lane,hold_slack_ns,0.003192
kvq_lane,period_ns,0.943
kvq_lane,power_mw,51.941
kvq_lane,setup_slack_ns,0.005154
kvq_lane,synth_cells,43638
kvq_lane,timed_endpoints,36180
kvq_lane,wire_length_um,320610
kvq_packer,bench_cycles,12692
kvq_packer,bench_datapaths,4
kvq_packer,bench_elements_per_cycle,16
kvq_packer,bench_elements_per_cycle_after_pause,16
kvq_packer,bench_elements_per_cycle_burst,16
kvq_packer,cell_area_um2,5021.22
kvq_packer,core_area_um2,18902.4
kvq_packer,die_area_um2,19289.5
kvq_packer,excepted_endpoints,0
kvq_packer,exceptions,2
kvq_packer,hold_slack_ns,0.002834
kvq_packer,period_ns,0.943
kvq_packer,power_mw,43.6454
kvq_packer,setup_slack_ns,0.006373
kvq_packer,synth_cells,24732
kvq_packer,timed_endpoints,27870
kvq_packer,wire_length_um,304505
