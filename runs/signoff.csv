name,figure,value
beaulor_mxe,bench_cycles,3792
beaulor_mxe,bench_macs_per_cycle,192
beaulor_mxe,bench_peak_macs_per_cycle,192
beaulor_mxe,bench_workload_end_ns,3845.5
beaulor_mxe,bench_workload_start_ns,53.5
beaulor_mxe,cell_area_um2,5949.85
beaulor_mxe,core_area_um2,122145
beaulor_mxe,die_area_um2,123676
beaulor_mxe,excepted_endpoints,464
beaulor_mxe,exceptions,15
beaulor_mxe,hold_slack_ns,0.006355
beaulor_mxe,max_delays_ns,14.2
beaulor_mxe,period_ns,1
beaulor_mxe,power_mw,207.12
beaulor_mxe,setup_slack_ns,0.025653
beaulor_mxe,sustained_rate_ratio,1
beaulor_mxe,synth_cells,16556
beaulor_mxe,timed_endpoints,27712
beaulor_mxe,wire_length_um,1.3344e+06
mxe_tile,bench_cycles,3792
mxe_tile,bench_macs_per_cycle,192
mxe_tile,bench_peak_macs_per_cycle,192
mxe_tile,bench_workload_end_ns,3845.5
mxe_tile,bench_workload_start_ns,53.5
mxe_tile,cell_area_um2,2968.49
mxe_tile,core_area_um2,4694.99
mxe_tile,die_area_um2,4996.86
mxe_tile,excepted_endpoints,0
mxe_tile,exceptions,2
mxe_tile,hold_slack_ns,0.011797
mxe_tile,period_ns,1
mxe_tile,power_mw,11.1483
mxe_tile,setup_slack_ns,0.010143
mxe_tile,synth_cells,17866
mxe_tile,timed_endpoints,10160
mxe_tile,wire_length_um,116331
