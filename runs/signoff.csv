name,figure,value
skylark_iqc,bench_fold_cycles,18032
skylark_iqc,cell_area_um2,707438
skylark_iqc,core_area_um2,2.98208e+06
skylark_iqc,die_area_um2,3.05835e+06
skylark_iqc,excepted_endpoints,228
skylark_iqc,exceptions,22
skylark_iqc,hold_slack_ns,0.013558
skylark_iqc,max_delays_ns,8
skylark_iqc,period_ns,8.138
skylark_iqc,power_mw,23.1842
skylark_iqc,setup_slack_ns,0.276531
skylark_iqc,synth_cells,41423
skylark_iqc,timed_endpoints,19198
skylark_iqc,wire_length_um,2.95461e+06
