name,figure,value
ripple_fpe,bench_idle_end_ns,17616
ripple_fpe,bench_idle_start_ns,16416
ripple_fpe,bench_iset_cycles,9524
ripple_fpe,bench_peak_end_ns,9666
ripple_fpe,bench_peak_start_ns,8960
ripple_fpe,bench_sweep_cycles,4170
ripple_fpe,cell_area_um2,19524.7
ripple_fpe,core_area_um2,55918.3
ripple_fpe,die_area_um2,58008.9
ripple_fpe,excepted_endpoints,3996
ripple_fpe,exceptions,10
ripple_fpe,hold_slack_ns,0.002102
ripple_fpe,logic_energy_pj,70.736
ripple_fpe,max_delays_ns,1.2397
ripple_fpe,period_ns,0.6897
ripple_fpe,power_mw,150.479
ripple_fpe,setup_slack_ns,0.017087
ripple_fpe,synth_cells,109091
ripple_fpe,timed_endpoints,105900
ripple_fpe,wire_length_um,1.00728e+06
ripple_fpe_list_drop,bench_idle_end_ns,17616
ripple_fpe_list_drop,bench_idle_start_ns,16416
ripple_fpe_list_drop,bench_iset_cycles,9524
ripple_fpe_list_drop,bench_peak_end_ns,9666
ripple_fpe_list_drop,bench_peak_start_ns,8960
ripple_fpe_list_drop,bench_sweep_cycles,4170
ripple_fpe_list_drop,cell_area_um2,19227.5
ripple_fpe_list_drop,core_area_um2,55918.3
ripple_fpe_list_drop,die_area_um2,58008.9
ripple_fpe_list_drop,excepted_endpoints,780
ripple_fpe_list_drop,exceptions,10
ripple_fpe_list_drop,hold_slack_ns,0.003383
ripple_fpe_list_drop,logic_energy_pj,67.7694
ripple_fpe_list_drop,max_delays_ns,0.6897
ripple_fpe_list_drop,period_ns,0.6897
ripple_fpe_list_drop,power_mw,146.168
ripple_fpe_list_drop,setup_slack_ns,0.015428
ripple_fpe_list_drop,synth_cells,106669
ripple_fpe_list_drop,timed_endpoints,106024
ripple_fpe_list_drop,wire_length_um,957714
