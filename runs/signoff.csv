name,figure,value
ncs_bank,bench_accesses_per_cycle,3.858
ncs_bank,bench_uncontended_read_cycles,8
ncs_bank,bench_update_pct,50.01
ncs_bank,bench_workload_end_ns,4331.5
ncs_bank,bench_workload_start_ns,1499.5
ncs_bank,cell_area_um2,2880.29
ncs_bank,core_area_um2,11337.4
ncs_bank,die_area_um2,11416.1
ncs_bank,excepted_endpoints,0
ncs_bank,exceptions,2
ncs_bank,hold_slack_ns,0.008517
ncs_bank,period_ns,0.9434
ncs_bank,power_mw,21.4874
ncs_bank,setup_slack_ns,0.011221
ncs_bank,synth_cells,12596
ncs_bank,timed_endpoints,20938
ncs_bank,wire_length_um,157269
