name,figure,value
teds_demod,bench_llr_latency,10
teds_demod,bench_pass_cycles,3583
teds_demod,cell_area_um2,463144
teds_demod,core_area_um2,6.73524e+06
teds_demod,die_area_um2,6.88869e+06
teds_demod,die_aspect,1.57693
teds_demod,excepted_endpoints,1028
teds_demod,exceptions,6
teds_demod,hold_slack_ns,0.035081
teds_demod,max_delays_ns,26
teds_demod,period_ns,12
teds_demod,power_mw,118.33
teds_demod,setup_slack_ns,0.100727
teds_demod,synth_cells,66659
teds_demod,timed_endpoints,19434
teds_demod,wire_length_um,2.81062e+06
teds_demod_eco,bench_llr_latency,10
teds_demod_eco,bench_pass_cycles,3583
teds_demod_eco,cell_area_um2,467428
teds_demod_eco,core_area_um2,6.73524e+06
teds_demod_eco,die_area_um2,6.88869e+06
teds_demod_eco,die_aspect,1.57693
teds_demod_eco,eco_touch_share,0.0177143
teds_demod_eco,excepted_endpoints,1030
teds_demod_eco,exceptions,6
teds_demod_eco,hold_slack_ns,0.014749
teds_demod_eco,max_delays_ns,26
teds_demod_eco,period_ns,12
teds_demod_eco,power_mw,118.689
teds_demod_eco,setup_slack_ns,0.138187
teds_demod_eco,synth_cells,66659
teds_demod_eco,timed_endpoints,19435
teds_demod_eco,wire_length_um,2.81974e+06
