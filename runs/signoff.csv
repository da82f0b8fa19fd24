name,figure,value
avs2_inverse_transform,bench_latency_4x4,14
avs2_inverse_transform,bench_rate_32x32,1.28
avs2_inverse_transform,bench_rate_64x64,4
avs2_inverse_transform,cell_area_um2,11296.1
avs2_inverse_transform,core_area_um2,22581.5
avs2_inverse_transform,die_area_um2,24253.7
avs2_inverse_transform,excepted_endpoints,0
avs2_inverse_transform,exceptions,1
avs2_inverse_transform,hold_slack_ns,0.003497
avs2_inverse_transform,period_ns,0.943
avs2_inverse_transform,power_mw,28.5095
avs2_inverse_transform,setup_slack_ns,0.014417
avs2_inverse_transform,synth_cells,67214
avs2_inverse_transform,timed_endpoints,60520
avs2_inverse_transform,wire_length_um,358495
avs2_inverse_transform_eco1,bench_latency_4x4,14
avs2_inverse_transform_eco1,bench_rate_32x32,1.28
avs2_inverse_transform_eco1,bench_rate_64x64,4
avs2_inverse_transform_eco1,cell_area_um2,11736.8
avs2_inverse_transform_eco1,core_area_um2,22581.5
avs2_inverse_transform_eco1,die_area_um2,24253.7
avs2_inverse_transform_eco1,excepted_endpoints,0
avs2_inverse_transform_eco1,exceptions,2
avs2_inverse_transform_eco1,hold_slack_ns,0.005016
avs2_inverse_transform_eco1,period_ns,0.943
avs2_inverse_transform_eco1,power_mw,35.9676
avs2_inverse_transform_eco1,setup_slack_ns,0.003495
avs2_inverse_transform_eco1,synth_cells,74052
avs2_inverse_transform_eco1,timed_endpoints,47512
avs2_inverse_transform_eco1,wire_length_um,377945
