Whole sign-off run of RTL f04b2e3
=================================

``signoff run signoff/hinterland_lwr.toml -j 10 --record`` at commit a0ac9ad (RTL f04b2e3, flow
of 83508f6, configuration unchanged since 3acdd13; the power sources came out the same), on the
database, netlist and GDS of the ECO folder as ``make power-sources`` builds them from a clean
build folder on 8 threads. Started 02:00 and ended about 02:25 UTC on 24 December 2026; DRC
took 1,466 s of it. The run's output, verdict and check lines as printed (notes on coverage,
crossings and the like left out but for those below):

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in /var/cache/hinterland-lwr/alt2_build/signoff/hinterland_lwr
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  crossings    4 of 4 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  bench        15 of 15 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  corners      12 of 12 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 200 s
   PASS  constrained  19 of 19 items passed, 201 s
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  sdc          21 of 21 items passed, 201 s
   PASS  macros       15 of 15 items passed, 364 s
   PASS  routing      6 of 6 items passed, 449 s
   PASS  power        3 of 3 items passed, 452 s
   PASS  gatesim      22 of 22 items passed, 560 s
   PASS  ir           2 of 2 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  lvs          12 of 12 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  drc          3 of 3 items passed, 1466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_record_cycles=16368 bench_deconv_depth_cycles=28 bench_start_chip_cycles=2 bench_start_chip_spread_cycles=0 synth_cells=38831 die_area_um2=3.7926e+06 core_area_um2=3.7069e+06 cell_area_um2=6.3969e+05 wire_length_um=2.0961e+06 power_mw=31.538 period_ns=5 setup_slack_ns=0.48794 hold_slack_ns=0.001781 timed_endpoints=14612 exceptions=6 excepted_endpoints=8 max_delays_ns=5 start_chip_spread_over_runs_cycles=0
   SIGNOFF PASS hinterland_lwr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of the run that bound what was checked:

.. code-block:: text

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   note: activity comes from a run without cell delays, so glitch power is left out
   note: static, with ideal supplies: VSS at the 512 points of power.sources; VDD at the 496 points of power.sources
   note: not a full proof: 84 of 11948 compare points rest on 20000 random cycles (u_deconvolver.backward_high_sum[10], u_deconvolver.backward_high_sum[11], u_deconvolver.backward_high_sum[12] and 81 more)
   note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   note: survivor 14 (all): rtl/lwr_clk_gate.sv:9: u_regs.g_kernel[0].u_kernel_gate.test_en_i inverted at pin SCE of u_correlator.u_clk_gate.u_cell
   note: survivor 21 (all): rtl/lwr_deconvolver.sv:141: u_deconvolver.run stuck at 1 in 'run && cycle >= 12'(REPLAY_FIRST)', in the logic of u_deconvolver.replay
   note: survivor 22 (all): rtl/lwr_correlator.sv:129: bit 7 of a constant inverted in 'count <= 11'(OUT_READ_LAST)', in the logic of u_correlator.out_read (Yosys's $le, pin B, bit 7 of 11)
   note: control: set aside by rule, without proof, and redrawn: 99, 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 95 (control): rtl/lwr_deconvolver.sv:167: u_deconvolver.corr_full_i stuck at 1 as the condition of 'if (corr_full_i) begin', in the logic of u_deconvolver.cycle
   note: survivor 97 (control): rtl/lwr_deconvolver.sv:224: u_deconvolver.depth_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 8)
   note: survivor 103 (control): rtl/lwr_sram_1p_1024x32.sv:31: u_mem_corr.we_i stuck at 0 in '~we_i', in the logic of u_mem_corr.ren_q
   note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   note: density was not checked

Worst items (from the run's report):

- setup: +0.488 ns func slow (``scan_in[6]`` to a correlator scan pin), +1.171 typical, +1.525
  fast; shift +4.52 ns slow.
- hold: +0.0018 ns func fast, ``u_mem_acc0/wr_data_q[31]`` to ``u_mem_acc0/u_macro/B_DIN[31]``
  (+0.046 typical, +0.138 slow); shift +0.075 ns fast. The func fast margin is thin: 1.8 ps.
- electrical: no pin over; slew 0.489 of 0.595 ns at ``u_mem_corr/u_macro/A_DIN[9]`` (slow),
  capacitance 42.4 of 64 fF at ``u_mem_est0/u_macro/A_DOUT[21]``, fanout 8 of 8 on clock
  nets.
- IR drop 0.084% (1.01 mV) on VSS and 0.081% on VDD, fed at the chip grid's crossings.
- power 31.54 mW on the ``workload`` run, func, typical corner.
- coverage 98.7% of lines, 97.9% of branches; mutants 27 of 30 and 17 of 20.
- LVS: 140,566 instances, 47,002 nets and 155 ports compared, no fault.

Release run
-----------

``signoff run signoff/hinterland_lwr.toml --release -j 7`` on the same build at commit a20288e,
02:30 to 02:53 UTC: ``SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` (the record check compared the 20 recorded figures and passed). Its DRC ran
without the kit's extra rules ("this is a release of over 10,000 cells") and without density;
the whole run above printed no such note.
