run,rtl,stage,cells,cell_area_um2,utilization_pct,wns_clk_smp_ns,wns_clk_core_ns,wns_clk_cfg_ns,wns_scan_clk_ns,tns_ns,hold_wns_ns,routing_overflow,congestion,placement_violations,minutes
taps5-first,c62ebfc,report_func,40060,565521,55.3,0.089,0.716,3.627,14.264,0.000,-0.684,0.0000,0.9219,0,2.3
taps5-layer-adjust,c62ebfc,report_func,40051,565371,55.3,0.052,0.710,3.634,14.184,0.000,-0.689,4.2825,1.0057,0,2.1
taps5-clk-pin-centred,c62ebfc,report_func,40001,565048,55.3,0.174,0.599,3.955,14.354,0.000,-0.689,3.6441,1.0049,0,2.2
taps5-freeze-outline,c62ebfc,report_func,40007,564534,58.9,0.053,0.884,4.473,14.465,0.000,-0.691,252.0920,1.1520,0,4.5
taps5-routed,c62ebfc,route_report_func,45986,686694,62.2,0.691,0.416,1.312,14.171,0.000,-0.062,0,,0,31.0
eco-1,c62ebfc,eco,46142,688933,62.2,0.690,0.210,0.873,14.207,0.000,0.001,,,0,26.7
eco-2,c62ebfc,eco,46219,690230,62.3,0.664,0.235,1.125,14.207,0.000,-0.008,,,0,18.7
eco-3,c62ebfc,eco,46268,690982,62.3,0.659,0.231,0.878,14.198,0.000,-0.004,,,0,22.5
