name,figure,value
frome_tic,bench_cycles,4532
frome_tic,bench_latency_cycles,12
frome_tic,bench_latency_spread_cycles,0
frome_tic,bench_samples_per_cycle,4
frome_tic,cell_area_um2,186901
frome_tic,core_area_um2,4.86279e+06
frome_tic,die_area_um2,4.90685e+06
frome_tic,excepted_endpoints,2716
frome_tic,exceptions,27
frome_tic,hold_slack_ns,0.068747
frome_tic,max_delays_ns,7.5
frome_tic,period_ns,7.5
frome_tic,power_mw,168.418
frome_tic,setup_slack_ns,0.206253
frome_tic,synth_cells,6892
frome_tic,timed_endpoints,13198
frome_tic,wire_length_um,837684
ftic_phase,bench_cycles,4532
ftic_phase,bench_latency_cycles,12
ftic_phase,bench_latency_spread_cycles,0
ftic_phase,bench_samples_per_cycle,4
ftic_phase,cell_area_um2,356267
ftic_phase,core_area_um2,963192
ftic_phase,die_area_um2,980066
ftic_phase,excepted_endpoints,1644
ftic_phase,exceptions,13
ftic_phase,hold_slack_ns,0.070872
ftic_phase,max_delays_ns,7.5
ftic_phase,period_ns,7.5
ftic_phase,power_mw,38.6786
ftic_phase,setup_slack_ns,0.225127
ftic_phase,synth_cells,17647
ftic_phase,timed_endpoints,21194
ftic_phase,wire_length_um,1.60057e+06
