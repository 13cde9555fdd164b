Whole sign-off run after the ECO stage
======================================

``signoff run signoff/hinterland_lwr.toml --record -j 12`` on build/flow/eco (ECO stage of fd125e8 on
the routed database of 9cdd2b4; configuration 3acdd13), 20:34 to 21:02 UTC.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  crossings    4 of 4 items passed, 96 s
   PASS  bench        15 of 15 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 125 s
   OPEN  electrical   17 of 19 items passed, 133 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_deconvolver/estimate_bin[0]$_SDFF_PP1_/Q 314.6 fF (at most 300) [open: 16 pins over the slow slew limit in the deconvolver (3.04 ns against 2.51) and 14 SRAM data outputs over 64 fF (116 fF on CORR's A_DOUT[9]) (run of 9cdd2b4); the ECO stage buffers them]
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_deconvolver/estimate_bin[0]$_SDFF_PP1_/Q 314.6 fF (at most 300) [open: 16 pins over the slow slew limit in the deconvolver (3.04 ns against 2.51) and 14 SRAM data outputs over 64 fF (116 fF on CORR's A_DOUT[9]) (run of 9cdd2b4); the ECO stage buffers them]
   FAIL  slack        36 of 37 items passed, 133 s
           fail pending/hold/*: nothing fails under the pending row hinterland_lwr:slack:hold/*: remove the row
   PASS  corners      12 of 12 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 213 s
   PASS  clocks       16 of 16 items passed, 213 s
   PASS  exceptions   3 of 3 items passed, 214 s
   PASS  sdc          21 of 21 items passed, 214 s
   PASS  gatesim      22 of 22 items passed, 466 s
   PASS  macros       15 of 15 items passed, 471 s
   PASS  power        3 of 3 items passed, 471 s
   PASS  routing      6 of 6 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 586 s
   OPEN  rtl          5 of 6 items passed, 648 s
           fail registers: 37 of 3364 registers' next states differ from the RTL: u_deconvolver.divide_quotient[1][0], u_deconvolver.divide_quotient[1][1], u_deconvolver.divide_quotient[1][2], u_deconvolver.divide_quotient[1][3], u_deconvolver.divide_quotient[2][0] and 32 more [open: the flow names the bits of the divider's quotient pipeline (u_deconvolver.divide_quotient, an unpacked array of 18-bit words) by a flat index, so 37 registers meet the wrong RTL bit (run of 9cdd2b4); equiv from the synthesised to the final netlist and gatesim on both pass; a packed array in the RTL is the fix, taken with the next RTL change]
   PASS  ir           2 of 2 items passed, 664 s
   PASS  lvs          12 of 12 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1570 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_record_cycles=16368 bench_deconv_depth_cycles=28 bench_start_chip_cycles=2 bench_start_chip_spread_cycles=0 synth_cells=38801 die_area_um2=3.7903e+06 core_area_um2=3.7046e+06 cell_area_um2=6.8893e+05 wire_length_um=2.1524e+06 power_mw=33.894 period_ns=5 setup_slack_ns=0.2101 hold_slack_ns=0.001068 timed_endpoints=14612 exceptions=6 excepted_endpoints=8 max_delays_ns=5 start_chip_spread_over_runs_cycles=0
   SIGNOFF FAIL hinterland_lwr (not signed off): 26 passed; failed: slack; open: rtl, electrical; not applicable: frozen, rebuilt, levels, faults, record

Before and after the ECO stage (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - routed (9cdd2b4)
     - ECO (fd125e8)
   * - worst setup slack, func
     - +0.097 ns
     - +0.210 ns
   * - worst hold slack, func fast
     - -0.071 ns
     - +0.001 ns
   * - worst hold slack, shift slow
     - -0.203 ns
     - +0.169 ns
   * - pins over slew / capacitance
     - 16 / 14
     - 0 / 1 (314.6 fF against 300 fF)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - static IR drop, power
     - 0.11%, 33.9 mW
     - 0.11%, 33.9 mW

slack failed only on the pending row for hold, under which nothing failed any more; the row
was removed (the run of ``--only slack,electrical`` after it is in the README). What stays open
is one capacitance pin at the slow corner and the register names of the rtl check.
