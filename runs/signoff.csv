name,figure,value
teds_demod,bench_llr_latency,10
teds_demod,bench_pass_cycles,3583
teds_demod,cell_area_um2,394794
teds_demod,core_area_um2,6.5749e+06
teds_demod,die_area_um2,6.72678e+06
teds_demod,die_aspect,1.59332
teds_demod,excepted_endpoints,1114
teds_demod,exceptions,6
teds_demod,hold_slack_ns,0.004856
teds_demod,max_delays_ns,26
teds_demod,period_ns,12
teds_demod,power_mw,94.7527
teds_demod,setup_slack_ns,0.282647
teds_demod,synth_cells,51701
teds_demod,timed_endpoints,18769
teds_demod,wire_length_um,2.38277e+06
teds_demod_eco,bench_llr_latency,10
teds_demod_eco,bench_pass_cycles,3583
teds_demod_eco,cell_area_um2,399190
teds_demod_eco,core_area_um2,6.5749e+06
teds_demod_eco,die_area_um2,6.72678e+06
teds_demod_eco,die_aspect,1.59332
teds_demod_eco,eco_touch_share,0.0167724
teds_demod_eco,excepted_endpoints,1114
teds_demod_eco,exceptions,6
teds_demod_eco,hold_slack_ns,0.015134
teds_demod_eco,max_delays_ns,26
teds_demod_eco,period_ns,12
teds_demod_eco,power_mw,95.0798
teds_demod_eco,setup_slack_ns,0.263066
teds_demod_eco,synth_cells,51701
teds_demod_eco,timed_endpoints,18769
teds_demod_eco,wire_length_um,2.3883e+06
