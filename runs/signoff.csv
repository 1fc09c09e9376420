name,figure,value
ncs_bank,bench_accesses_per_cycle,3.858
ncs_bank,bench_uncontended_read_cycles,8
ncs_bank,bench_update_pct,50.01
ncs_bank,bench_workload_end_ns,4331.5
ncs_bank,bench_workload_start_ns,1499.5
ncs_bank,cell_area_um2,2897
ncs_bank,core_area_um2,11337.4
ncs_bank,die_area_um2,11416.1
ncs_bank,excepted_endpoints,0
ncs_bank,exceptions,2
ncs_bank,hold_slack_ns,0.009837
ncs_bank,period_ns,0.9434
ncs_bank,power_mw,21.5413
ncs_bank,setup_slack_ns,0.005276
ncs_bank,synth_cells,12596
ncs_bank,timed_endpoints,20938
ncs_bank,wire_length_um,160550
ncs_top,bench_accesses_per_cycle,3.858
ncs_top,bench_uncontended_read_cycles,8
ncs_top,bench_update_pct,50.01
ncs_top,bench_workload_end_ns,4331.5
ncs_top,bench_workload_start_ns,1499.5
ncs_top,cell_area_um2,5152.44
ncs_top,core_area_um2,128318
ncs_top,die_area_um2,130594
ncs_top,excepted_endpoints,1853
ncs_top,exceptions,41
ncs_top,hold_slack_ns,0.002739
ncs_top,max_delays_ns,0.9434
ncs_top,period_ns,0.9434
ncs_top,power_mw,209.279
ncs_top,setup_slack_ns,-0.031256
ncs_top,synth_cells,18723
ncs_top,timed_endpoints,34020
ncs_top,wire_length_um,1.68234e+06
