# Written by flow/record_run.py (make record RUN=name); do not edit rows whose source is make record.
# A row whose source names a run record was typed from that record, and its empty fields were not recorded;
# its TNS is 0.000 where the record gives every WNS positive.
# Slack in ns. WNS and TNS per clock are setup at the slow corner: clk_core and clk_cfg include their
# forwarded clocks, scan_clk every scan clock. hold_wns_ns is the worst hold of every corner the stage reports.
# routing_overflow comes from global placement before the global route and from the global route after it.
# router_violations is the detailed router's last count, drc_markers sign-off's DRC count. A sign-off row
# gives the sign-off's own figures, which name no clock; minutes is its longest check.
run,rtl,flow,stage,source,timing_from,cells,cell_area_um2,utilization_pct,wns_clk_smp_ns,wns_clk_core_ns,wns_clk_cfg_ns,wns_scan_clk_ns,tns_clk_smp_ns,tns_clk_core_ns,tns_clk_cfg_ns,tns_scan_clk_ns,setup_wns_ns,hold_wns_ns,routing_overflow,congestion,placement_violations,router_violations,drc_markers,verdict,minutes,note
taps5-first,c62ebfc,85bdba5,place,make record,"make report, placement parasitics",40060,565521,55.3,0.089,0.716,3.627,14.264,0.000,0.000,0.000,0.000,0.089,-0.684,0.0000,0.9219,0,,,,2.3,recorded by the placement recorder of the commit named as flow (hold from func mode only); TNS per clock and setup_wns_ns taken from its figures when those columns came
taps5-layer-adjust,c62ebfc,8aeffa3,place,make record,"make report, placement parasitics",40051,565371,55.3,0.052,0.710,3.634,14.184,0.000,0.000,0.000,0.000,0.052,-0.689,4.2825,1.0057,0,,,,2.1,recorded by the placement recorder of the commit named as flow (hold from func mode only); TNS per clock and setup_wns_ns taken from its figures when those columns came
taps5-clk-pin-centred,c62ebfc,2854f55,place,make record,"make report, placement parasitics",40001,565048,55.3,0.174,0.599,3.955,14.354,0.000,0.000,0.000,0.000,0.174,-0.689,3.6441,1.0049,0,,,,2.2,recorded by the placement recorder of the commit named as flow (hold from func mode only); TNS per clock and setup_wns_ns taken from its figures when those columns came
taps5-freeze-outline,c62ebfc,ea61a7c,place,make record,"make report, placement parasitics",40007,564534,58.9,0.053,0.884,4.473,14.465,0.000,0.000,0.000,0.000,0.053,-0.691,252.0920,1.1520,0,,,,4.5,recorded by the placement recorder of the commit named as flow (hold from func mode only); TNS per clock and setup_wns_ns taken from its figures when those columns came
tree-0aec8cf,c62ebfc,0aec8cf,cts,runs/taps5_routed.rst,"tree stage, both corners loaded, placement parasitics",,,,0.307,-0.201,-0.056,,,,,,-0.201,0.000,,,,,,,9.5,the tree stage of taps5-routed; hold at slow only; insertion 2.9 to 3.8 ns at slow (runs/clock_tree_cts.txt)
taps5-routed,c62ebfc,9cdd2b4,route_report,runs/taps5_routed.rst,"make route-report, extracted parasitics",45986,686694,62.2,0.691,0.416,1.312,14.171,0.000,0.000,0.000,0.000,0.416,-0.062,0,,0,0,,,31.0,typed in 4154ed7
signoff-routed,c62ebfc,9cdd2b4,signoff,runs/signoff_routed.rst,sign-off,,,,,,,,,,,,0.097,-0.2026,,,,0,0,"FAIL, 25 passed, failed rtl structure slack electrical",25.2,whole run on the layout of taps5-routed
eco-1,c62ebfc,fd125e8,eco,runs/eco_1.rst,"sign-off --only timing,routing,antenna",46142,688933,62.2,0.690,0.210,0.873,14.207,0.000,0.000,0.000,0.000,0.210,0.001,,,0,,,,26.7,typed in 96674e3; per-clock slack is not in the record
signoff-eco,c62ebfc,fd125e8,signoff,runs/signoff_eco.rst,sign-off,,,,,,,,,,,,0.210,0.0011,,,,,0,"FAIL, 26 passed, failed slack, open rtl electrical",26.2,whole run on the layout of eco-1
eco-2,c62ebfc,fd125e8,eco,runs/eco_2.rst,"sign-off --only timing,routing,antenna",46219,690230,62.3,0.664,0.235,1.125,14.207,0.000,0.000,0.000,0.000,0.235,-0.008,,,0,,,,18.7,typed in 96674e3; per-clock slack is not in the record
eco-3,c62ebfc,96674e3,eco,runs/eco_3.rst,"sign-off --only timing,routing,antenna",46268,690982,62.3,0.659,0.231,0.878,14.198,0.000,0.000,0.000,0.000,0.231,-0.004,,,0,,,,22.5,typed in 96674e3; per-clock slack is not in the record
eco-two-pass,83508f6,32c0749,eco,make record,"ECO pass 2 rounds, after each round, before its route",43318,639948,60.9,0.521,0.473,1.136,13.161,0.000,0.000,0.000,0.000,0.473,0.081,0,,0,0,,,44.5,"routed timing report older than the finish stage, not used; working tree after 32c0749 (RTL and most tree and ECO changes later committed in 83508f6), before the split of nets over fanout 8"
signoff-eco-two-pass,83508f6,32c0749,signoff partial,make record,sign-off,,,,,,,,,,,,0.495,0.0318,,,,,,"FAIL, 1 passed, failed electrical",0.7,"--only slack,electrical on the layout of eco-two-pass: fanout 32 on clkbuf_0_u_report/core_clk; 2 checks ran (electrical slack)"
route-83508f6-first,83508f6,83508f6,route_report,runs/timing_route_func.txt and runs/timing_route_shift.txt at 83508f6,"make route-report, extracted parasitics",,,,0.674,0.768,1.774,14.042,0.000,0.000,0.000,0.000,0.674,-0.069,,,,,,,,"first build of 83508f6, whose stage logs the second build replaced"
gds-83508f6,83508f6,83508f6,gds,make record,"global route, its parasitics",43035,635815,60.8,0.333,-0.044,0.877,8.252,0.000,-0.067,0.000,0.000,-0.044,-0.588,0,,0,0,,,15.6,second build of 83508f6
eco-83508f6,83508f6,83508f6,eco,make record,"ECO pass 2 rounds, after each round, before its route",43287,639688,60.9,0.603,0.481,1.524,13.132,0.000,0.000,0.000,0.000,0.481,0.081,0,,0,0,,,37.6,"routed timing report older than the finish stage, not used; second build of 83508f6"
signoff-83508f6,f04b2e3,83508f6,signoff,make record,sign-off,43287,639688,60.9,,,,,,,,,0.488,0.0018,,,,0,0,"PASS, 29 passed",24.5,whole run on the layout of eco-83508f6; RTL files read are those committed in f04b2e3
route-a0ac9ad,f04b2e3,a0ac9ad,route_report,make record,"make route-report, extracted parasitics",43035,635815,60.8,0.662,0.785,1.741,13.956,0.000,0.000,0.000,0.000,0.662,-0.077,0,,0,0,,,20.2,"build of a0ac9ad, source of runs/timing_route_func.txt and runs/timing_route_shift.txt"
eco-a0ac9ad,f04b2e3,a0ac9ad,eco,make record,"ECO pass 2 rounds, after each round, before its route",43287,639688,60.9,0.603,0.481,1.524,13.132,0.000,0.000,0.000,0.000,0.481,0.081,0,,0,0,,,41.6,"build of a0ac9ad, the layout signed off"
signoff-a0ac9ad,f04b2e3,a0ac9ad,signoff,make record,sign-off,43287,639688,60.9,,,,,,,,,0.488,0.0018,,,,0,0,"PASS, 29 passed",24.4,runs/signoff_final.rst; whole run on the layout of eco-a0ac9ad
release-a20288e,f04b2e3,a0ac9ad,signoff release,make record,sign-off,43287,639688,60.9,,,,,,,,,0.488,0.0018,,,,0,0,"PASS, 30 passed",14.5,"runs/signoff_final.rst; --release at commit a20288e on the layout of eco-a0ac9ad, DRC without the kit's extra rules"
eco-3833ae0,f04b2e3,7ac0b68,eco,make record,"make eco, routed timing of the ECO database, extracted parasitics",43269,639491,60.9,0.618,0.505,1.490,13.142,0.000,0.000,0.000,0.000,0.505,0.078,0,,0,0,,,41.6,"calibrated ECO estimates; rebuilt from the tree stage, whose database is that of a0ac9ad"
eco-1.0,8acaf7b,3833ae0,eco,make record,"make eco, routed timing of the ECO database, extracted parasitics",43234,639055,60.9,0.480,0.225,1.268,12.890,0.000,0.000,0.000,0.000,0.225,0.068,0,,0,0,,,56.5,"release 1.0 build: fresh clone of 688ae83, empty build folder"
signoff-1.0,8acaf7b,3833ae0,signoff,make record,sign-off,43234,639055,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 30 passed",28.6,make signoff at 0ebbe95 on the release 1.0 build; runs/release_1_0.rst
signoff-3833ae0,f04b2e3,3833ae0,signoff,make record,sign-off,43269,639491,60.9,,,,,,,,,0.505,0.0782,,,,0,0,"PASS, 30 passed",32.3,make signoff on a fresh clone of 3833ae0 with an empty build folder
release-3833ae0,f04b2e3,3833ae0,signoff release,make record,sign-off,43269,639491,60.9,,,,,,,,,0.505,0.0782,,,,0,0,"PASS, 31 passed",15.8,make release on the same build
release-1.0,8acaf7b,3833ae0,signoff release,make record,sign-off,43234,639055,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 31 passed",15.5,make release at 0ebbe95 on the release 1.0 build; runs/release_1_0.rst
signoff-1.0.1,8acaf7b,1f2ac9c,signoff,make record,sign-off,43234,639055,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 30 passed",26.8,make signoff on a fresh clone of 9e65053 with an empty build folder; runs/release_1_0_1.rst
release-1.0.1,8acaf7b,1f2ac9c,signoff release,make record,sign-off,43234,639055,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 31 passed",14.0,make release on the same build; runs/release_1_0_1.rst
signoff-1.1,525b0dd,525b0dd,signoff,make record,sign-off,43235,639110,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 31 passed",24.3,"ECO configuration (release 1.1), make signoff on a fresh clone of 525b0dd with an empty build folder; RTL is 8acaf7b with eco/rtl.patch; runs/release_1_1.rst"
signoff-1.0.1-b11,8acaf7b,525b0dd,signoff,make record,sign-off,43234,639055,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 31 passed",23.3,release 1.0.1's configuration in the release 1.1 build (same make signoff); runs/release_1_1.rst
signoff-eco11-trial1,162baf2,f07f902,signoff,make record,sign-off,43236,639112,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"FAIL, 27 passed, failed electrical lvs parasitics record routing",26.4,"ECO configuration on the first trial of the ECO stages in the release 1.0.1 build folder; 37 new nets left open by the incremental global route, fanout 16 on the FIFO write-enable decodes; runs/release_1_1.rst"
signoff-eco11-trial3,162baf2,e534ad1,signoff,make record,sign-off,43235,639110,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"FAIL, 30 passed, failed goals",28.4,ECO configuration on the corrected trial; failed only goals (nets_rerouted 152 against the first bound of 124); runs/release_1_1.rst
release-1.1,525b0dd,525b0dd,signoff release,make record,sign-off,43235,639110,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 32 passed",15.7,"ECO configuration (release 1.1), make release on the same build; runs/release_1_1.rst"
release-1.0.1-b11,8acaf7b,525b0dd,signoff release,make record,sign-off,43234,639055,60.9,,,,,,,,,0.225,0.0679,,,,0,0,"PASS, 31 passed",14.5,"release 1.0.1's configuration, make release in the release 1.1 build; runs/release_1_1.rst"
release-1.2-first,8e580a4,8e580a4,signoff,make record,sign-off,42438,640004,60.9,,,,,,,,,0.472,0.0744,,,,0,0,"FAIL, 29 passed, failed goals",29.7,"first release build of 1.2, make signoff; runs/release_1_2.rst"
release-1.2-first-pending,8e580a4,2627f50,signoff,make record,sign-off,42438,640004,60.9,,,,,,,,,0.472,0.0744,,,,0,0,"OPEN, 30 passed, open goals",29.2,the same build with the pending list; runs/release_1_2.rst
release-1.2-first-release,8e580a4,2627f50,signoff release,make record,sign-off,42438,640004,60.9,,,,,,,,,0.472,0.0744,,,,0,0,"FAIL, 30 passed, failed goals",14.9,make release on the same build; runs/release_1_2.rst
release-1.2-third,fb83761,c64cb2b,signoff,make record,sign-off,39020,613293,60.2,,,,,,,,,0.439,0.0908,,,,0,0,"FAIL, 29 passed, failed clocks",30.2,"third release build of 1.2, make signoff; runs/release_1_2.rst"
release-1.2-third-pending,fb83761,5c5d27d,signoff,make record,sign-off,39020,613293,60.2,,,,,,,,,0.439,0.0908,,,,0,0,"OPEN, 30 passed, open clocks",28.8,the same build with the pending list; runs/release_1_2.rst
release-1.2-third-release,fb83761,5c5d27d,signoff release,make record,sign-off,39020,613293,60.2,,,,,,,,,0.439,0.0908,,,,0,0,"FAIL, 30 passed, failed clocks",15.2,make release on the same build; runs/release_1_2.rst
release-1.2-fourth,a58501c,a680959,signoff,make record,sign-off,38973,612498,60.1,,,,,,,,,0.800,0.1125,,,,0,0,"PASS, 30 passed",26.2,"fourth release build of 1.2, make signoff; runs/release_1_2.rst"
release-1.2-fourth-release,a58501c,a680959,signoff release,make record,sign-off,38973,612498,60.1,,,,,,,,,0.800,0.1125,,,,0,0,"PASS, 31 passed",13.6,make release on the same build; runs/release_1_2.rst
release-1.2-rebuild,b5bb024,b5bb024,signoff,make record,sign-off,38973,612498,60.1,,,,,,,,,0.800,0.1125,,,,0,0,"PASS, 30 passed",27.1,"rebuild of the fourth build's flow after the code-sharing change, make signoff; runs/release_1_2.rst"
release-1.2-rebuild-release,b5bb024,b5bb024,signoff release,make record,sign-off,38973,612498,60.1,,,,,,,,,0.800,0.1125,,,,0,0,"PASS, 31 passed",13.0,make release on the same build; runs/release_1_2.rst
release-1.2.1,e7272a2,a3600d5,signoff,make record,sign-off,38925,612313,60.1,,,,,,,,,0.925,0.1132,,,,0,0,"PASS, 30 passed",26.9,"release build of 1.2.1, make signoff; runs/release_1_2_1.rst"
release-1.2.1-release,e7272a2,a3600d5,signoff release,make record,sign-off,38925,612313,60.1,,,,,,,,,0.925,0.1132,,,,0,0,"PASS, 31 passed",13.1,make release on the same build; runs/release_1_2_1.rst
release-1.2.2,e7272a2,b2b791c,signoff,make record,sign-off,41122,624696,60.5,,,,,,,,,0.862,0.1073,,,,0,0,"PASS, 30 passed",34.5,"release build of 1.2.2, make signoff; runs/release_1_2_2.rst"
release-1.2.2-release,e7272a2,b2b791c,signoff release,make record,sign-off,41122,624696,60.5,,,,,,,,,0.862,0.1073,,,,0,0,"PASS, 31 passed",18.6,make release on the same build; runs/release_1_2_2.rst
