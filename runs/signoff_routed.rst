Whole sign-off run on the routed layout
=======================================

``signoff run signoff/hinterland_lwr.toml --record -j 10`` on the routed database of 9cdd2b4
(flow 9cdd2b4, RTL c62ebfc, configuration 49a651a), started 19:05 and ended 19:35 UTC.

Verdict and failing items, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   FAIL  structure    5 of 6 items passed, 14 s
           fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": reg_rdata_o[26], reg_rdata_o[27], reg_rdata_o[28], reg_rdata_o[29], reg_rdata_o[30] and 1 more
   PASS  bench        15 of 15 items passed, 51 s
   PASS  crossings    4 of 4 items passed, 57 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 86 s
   FAIL  electrical   9 of 19 items passed, 88 s
           fail slew/func/slow_1p08V_125C: 16 pins over; worst u_deconvolver/place8398/A 3.043 ns (at most 2.507), u_deconvolver/_54683_/Y 3.039 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 116.3 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 90.8 fF (at most 64)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_mem_acc1/u_macro/B_MEN 0.5608 ns (at most 0.476)
           fail capacitance/func/typ_1p20V_25C: 9 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 104.4 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 81.6 fF (at most 64)
           fail capacitance/func/fast_1p32V_m40C: 4 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 92.47 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 72.42 fF (at most 64)
           fail slew/shift/slow_1p08V_125C: 16 pins over; worst u_deconvolver/place8398/A 3.043 ns (at most 2.507), u_deconvolver/_54683_/Y 3.039 ns (at most 2.507)
           fail capacitance/shift/slow_1p08V_125C: 14 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 116.3 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 90.8 fF (at most 64)
           fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_mem_acc1/u_macro/B_MEN 0.5608 ns (at most 0.476)
           fail capacitance/shift/typ_1p20V_25C: 9 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 104.4 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 81.6 fF (at most 64)
           fail capacitance/shift/fast_1p32V_m40C: 4 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 92.47 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 72.42 fF (at most 64)
   FAIL  slack        30 of 36 items passed, 88 s
           fail hold/func/slow_1p08V_125C: -0.030972 ns (at least 0), u_correlator/cw_data_o[24]$_SDFF_PP0_/Q to u_mem_corr/wdata_q[24]$_DFF_P_/D; 5 of 7202 endpoints miss, by 0.08549 ns in all
           fail hold/func/typ_1p20V_25C: -0.041179 ns (at least 0), u_correlator/cw_data_o[24]$_SDFF_PP0_/Q to u_mem_corr/wdata_q[24]$_DFF_P_/D; 4 of 7202 endpoints miss, by 0.1141 ns in all
           fail hold/func/fast_1p32V_m40C: -0.071425 ns (at least 0), u_correlator/cw_data_o[24]$_SDFF_PP0_/Q to u_mem_corr/wdata_q[24]$_DFF_P_/D; 18 of 7202 endpoints miss, by 0.3917 ns in all
           fail hold/shift/slow_1p08V_125C: -0.20261 ns (at least 0), adc_data_i[1] to u_capture/sample_pin[1]$_DFF_P_/D; 36 of 6755 endpoints miss, by 4.229 ns in all
           fail hold/shift/typ_1p20V_25C: -0.11223 ns (at least 0), adc_data_i[1] to u_capture/sample_pin[1]$_DFF_P_/D; 38 of 6755 endpoints miss, by 2.544 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.083413 ns (at least 0), adc_data_i[1] to u_capture/sample_pin[1]$_DFF_P_/D; 50 of 6755 endpoints miss, by 2.239 ns in all
   PASS  corners      12 of 12 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  constrained  19 of 19 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 156 s
   PASS  sdc          21 of 21 items passed, 156 s
   PASS  macros       15 of 15 items passed, 380 s
   PASS  gatesim      22 of 22 items passed, 423 s
   PASS  power        3 of 3 items passed, 441 s
   PASS  routing      6 of 6 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  ir           2 of 2 items passed, 614 s
   FAIL  rtl          5 of 6 items passed, 656 s
           fail registers: 37 of 3364 registers' next states differ from the RTL: u_deconvolver.divide_quotient[1][0], u_deconvolver.divide_quotient[1][1], u_deconvolver.divide_quotient[1][2], u_deconvolver.divide_quotient[1][3], u_deconvolver.divide_quotient[2][0] and 32 more
   PASS  lvs          12 of 12 items passed, 730 s
   PASS  drc          3 of 3 items passed, 1514 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_record_cycles=16368 bench_deconv_depth_cycles=28 bench_start_chip_cycles=2 bench_start_chip_spread_cycles=0 synth_cells=38801 die_area_um2=3.7903e+06 core_area_um2=3.7046e+06 cell_area_um2=6.8669e+05 wire_length_um=2.1516e+06 power_mw=33.864 period_ns=5 setup_slack_ns=0.097391 hold_slack_ns=-0.20261 timed_endpoints=14612 exceptions=6 excepted_endpoints=8 max_delays_ns=5 start_chip_spread_over_runs_cycles=0
   SIGNOFF FAIL hinterland_lwr (not signed off): 25 passed; failed: rtl, structure, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Causes and what follows:

- structure: read-data bits 26 to 31 are constant 0 because no register has a field there;
  they are now listed under [[allow]] with that reason (eac53a7).
- slack: small hold misses at the CORR write-data flops in func, and input-port hold in shift,
  where shift.sdc times every port against scan_clk with a minimum delay of 0 but the flow's SDC
  does not, so hold repair never saw those ports. An ECO stage on the routed database follows.
- electrical: no repair_design after placement; CORR's data outputs in the band drive long
  nets (116 fF against 64 fF) and 16 deconvolver pins exceed the slow-corner slew limit. The ECO
  stage buffers them.
- rtl: the flow names the bits of the divider's quotient pipeline (an unpacked array of 18-bit
  words) by a flat index, so 37 registers meet the wrong RTL bit; equiv between the synthesised
  and final netlists passes, and gatesim passes on both.
