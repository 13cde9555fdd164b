Release 1.2 power plan
======================

Power by cause
--------------

This section measures where release 1.1 spends its power, over the whole workload run and over a
window of sustained records, and what each candidate change to the clocking and the memory
wrappers would save in that window. It sets no target. All power figures are sign-off's power
check (``signoff help layout``, section power) at the typical corner on release 1.1's signed-off
database (commit 525b0dd, its release build folder, read only); the activity figures come from the
bench on the RTL of commit 6a49d8e, which carries the 1.1 function.

Runs
~~~~

Every figure below names one of these runs.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 92

   * - run
     - what was run
   * - W
     - ``signoff run signoff/hinterland_lwr_1_1.toml --only power --out /var/cache/hinterland-lwr/s11/power_11_whole -j 3``
       in a clone of commit 525b0dd whose ``build`` is release 1.1's build folder: 31.392 mW over
       the whole workload run (935,480 ns), the release's 31.39 mW; clock 11.382, registers 10.523,
       logic 3.268, SRAMs 6.219 mW; 29,366 nJ.
   * - S
     - The same with a copy of that configuration that adds the window below
       (``--out /var/cache/hinterland-lwr/s11/power_11_window``): 44.226 mW over 596,130 ns; clock
       13.679, registers 13.667, logic 4.964, SRAMs 11.916 mW; 26,364 nJ. Sign-off notes "activity is
       counted from 338408 to 934538 ns of the run's 935480".
   * - T
     - ``python3 tests/power/window.py --work build/power/window`` at commit 6a49d8e's RTL: the window's
       times, and the clock-gate, SRAM-enable and wrapper-output-register fractions.
   * - B
     - ``python3 tests/power/register_banks.py --work build/power/banks --window 338407.5 934537.5
       --table build/power/banks.tsv``: the flip-flops per unit and each bank's clock and load
       fractions, from a Yosys synthesis of rtl/ at commit 6a49d8e simulated in the bench.
   * - P
     - ``python3 flow/power_savings.py --power /var/cache/hinterland-lwr/s11/power_11_window/power
       --banks build/power/banks.tsv --window build/power/window.txt`` (``window.txt`` is run T's
       output): the savings and costs, from run S's instance power, run B's banks, run T's fractions
       and the kit's typical Liberty.

``python3 flow/power_by_unit.py FOLDER...`` made the unit and clock-network tables from the power
folders of runs W and S; it checks its sums against each run's ``report.json``.

The window
~~~~~~~~~~

The workload run (``+test=workload``) starts the ranger once, lets records 0, 1 and 2 complete and
stops it in the middle of record 3. The window runs from record 1's start to the end of record 2
at the report port, as the bench's clock counts time (``+period_ns=5``; sign-off's activity run
starts at 0 ns with the same bench and clock):

- **from_ns = 338,407.5**: the clk_core rising edge that puts record 1's first chip (chip 0 of
  sequence period 17 after the start) on ``seq_chip_o``. This is the record's first chip, not its
  first summed sample: phase 0 of that chip is taken at the west pins 5 ns later and summed into
  the accumulator a few cycles after that (specification, Capture and Accumulator).
- **to_ns = 934,537.5**: the clk_cfg rising edge at which the report port takes the last data beat
  (beat 1,023, ``rpt_last_o``) of record 2.

Run T found both times on the RTL; its run ends at 935,480.000 ns after 93,548 clk_core cycles,
the same length as sign-off's activity run of the final netlist (workload_ns 935,480 in run W).
That equal length was compared; the RTL and netlist runs were not compared cycle by cycle here.
An edge at time t counts in the window when from_ns < t <= to_ns, as sign-off counts toggles, so
the window holds 59,613 clk_core cycles. The lines for sign-off's configuration::

   [power]
   from_ns = 338407.5
   to_ns = 934537.5

The window is not all sustained running. It opens as record 0 enters the correlator and ends
with record 2's report; the bench stops the sequence 57 periods after the first chip (it waits for
clk_core edge 74,761, 747,607.5 ns, then clears RUN), so in about the last 18,700 clk_core cycles
(31% of the window) the
accumulator is idle and only record 2 drains through the correlator, deconvolver and report. In
the window the correlator's clock gate is open in 62.2% of the clk_core cycles and the
deconvolver's in 62.7% (run T), against 45.1% and 40.0% over the whole run. Over the whole run
the deconvolver's gate passes 37,400 edges for its three passes, about 12,470 cycles a pass, 76% of
the record period T = 16,368; the correlator's 42,200 edges include its clock during the table
load, so its pass is at most about 14,070 cycles (86% of T). These fractions of T, not the
window's, are what back-to-back records would give.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Over the window the block draws 44.226 mW against 31.392 mW over the whole run: the SRAMs and
the deconvolver's and correlator's clocks and registers work more of the time. Sign-off's clock
group is every instance with an output that carries a clock; its registers are all flip-flops,
the wrappers' included; its SRAMs are the ten macros. By unit (instance name prefix; the clock
tree that the tree stage builds sits at the top level):

.. list-table:: Power by unit and group in mW at typical, runs W (whole workload run, 31.392 mW) and S (window, 44.226 mW)
   :header-rows: 1
   :widths: 22 7 8 7 7 7 7 8 7 7 7

   * - unit
     - clock, whole
     - registers, whole
     - logic, whole
     - SRAMs, whole
     - total, whole
     - clock, window
     - registers, window
     - logic, window
     - SRAMs, window
     - total, window
   * - ``u_deconvolver``
     - 0.003
     - 4.266
     - 2.238
     - 0.000
     - 6.507
     - 0.004
     - 6.556
     - 3.510
     - 0.000
     - 10.069
   * - ``u_mem_xfa``
     - 0.000
     - 0.678
     - 0.098
     - 1.628
     - 2.404
     - 0.000
     - 0.844
     - 0.153
     - 3.657
     - 4.655
   * - ``u_mem_acc0``
     - 0.000
     - 0.491
     - 0.050
     - 1.398
     - 1.939
     - 0.000
     - 0.495
     - 0.053
     - 0.944
     - 1.492
   * - ``u_mem_xfb``
     - 0.000
     - 0.644
     - 0.064
     - 1.198
     - 1.906
     - 0.000
     - 0.757
     - 0.101
     - 2.680
     - 3.538
   * - ``u_mem_acc1``
     - 0.000
     - 0.459
     - 0.049
     - 0.792
     - 1.300
     - 0.000
     - 0.492
     - 0.058
     - 1.845
     - 2.395
   * - ``u_correlator``
     - 0.004
     - 0.889
     - 0.390
     - 0.000
     - 1.283
     - 0.004
     - 1.284
     - 0.611
     - 0.000
     - 1.899
   * - ``u_mem_est1``
     - 0.000
     - 0.354
     - 0.016
     - 0.453
     - 0.823
     - 0.000
     - 0.374
     - 0.024
     - 1.053
     - 1.451
   * - ``u_mem_est0``
     - 0.000
     - 0.364
     - 0.028
     - 0.368
     - 0.760
     - 0.000
     - 0.388
     - 0.044
     - 0.853
     - 1.285
   * - ``u_mem_corr``
     - 0.000
     - 0.353
     - 0.038
     - 0.347
     - 0.738
     - 0.000
     - 0.374
     - 0.059
     - 0.827
     - 1.260
   * - ``u_capture``
     - 0.000
     - 0.548
     - 0.080
     - 0.000
     - 0.627
     - 0.000
     - 0.572
     - 0.088
     - 0.000
     - 0.660
   * - ``u_accumulator``
     - 0.000
     - 0.421
     - 0.068
     - 0.000
     - 0.488
     - 0.000
     - 0.426
     - 0.076
     - 0.000
     - 0.503
   * - ``u_mem_perm``
     - 0.000
     - 0.317
     - 0.009
     - 0.034
     - 0.361
     - 0.000
     - 0.333
     - 0.011
     - 0.057
     - 0.401
   * - ``u_regs``
     - 0.005
     - 0.266
     - 0.020
     - 0.000
     - 0.291
     - 0.005
     - 0.266
     - 0.017
     - 0.000
     - 0.288
   * - ``u_clocks``
     - 0.227
     - 0.051
     - 0.002
     - 0.000
     - 0.281
     - 0.227
     - 0.051
     - 0.002
     - 0.000
     - 0.281
   * - ``u_report``
     - 0.002
     - 0.256
     - 0.022
     - 0.000
     - 0.280
     - 0.002
     - 0.283
     - 0.034
     - 0.000
     - 0.319
   * - ``u_sequence``
     - 0.000
     - 0.147
     - 0.006
     - 0.000
     - 0.153
     - 0.000
     - 0.152
     - 0.007
     - 0.000
     - 0.159
   * - ``u_resets``
     - 0.000
     - 0.018
     - 0.003
     - 0.000
     - 0.022
     - 0.000
     - 0.019
     - 0.004
     - 0.000
     - 0.022
   * - top level (clock tree, repair buffers)
     - 11.141
     - 0.000
     - 0.089
     - 0.000
     - 11.229
     - 13.436
     - 0.000
     - 0.114
     - 0.000
     - 13.550
   * - **all**
     - 11.382
     - 10.523
     - 3.268
     - 6.219
     - 31.392
     - 13.679
     - 13.667
     - 4.964
     - 11.916
     - 44.226

The clock network is 11.382 mW of the whole run (36%) and 13.679 mW of the window (31%); 13.436 mW
of the window's is the top-level tree; the clock network's 831 ``sg13g2_buf_16`` cells draw
8.537 mW internal and 4.759 mW switching (run S). The clk_core tree of the ungated registers (``clk_core_regs``,
4.922 mW) runs all the time; the deconvolver's gated tree draws 4.988 mW in the window.

.. list-table:: Clock network by the tree its cells belong to, mW, runs W and S (sign-off's clock group; the tree stage names its buffers clkbuf_*_NET)
   :header-rows: 1
   :widths: 60 20 20

   * - clock tree or cells
     - whole run
     - window
   * - tree of ``clk_core_regs``
     - 4.922
     - 4.922
   * - tree of ``u_deconvolver/gclk``
     - 3.180
     - 4.988
   * - tree of ``u_correlator/gclk``
     - 0.915
     - 1.262
   * - tree of ``clk_cfg_regs``
     - 0.482
     - 0.482
   * - ``clkload_*`` cells at the top level
     - 0.410
     - 0.512
   * - ``delaybuf_*`` cells at the top level
     - 0.329
     - 0.329
   * - tree of ``clk_smp_tree``
     - 0.298
     - 0.298
   * - ``u_clocks``: dividing gates, root mux, forwarding buffers
     - 0.227
     - 0.227
   * - ``clock_trunk_buffer_*`` cells at the top level
     - 0.158
     - 0.158
   * - ``clock_gate_driver_*`` cells at the top level
     - 0.125
     - 0.135
   * - tree of ``clock_trunk_3``
     - 0.112
     - 0.112
   * - tree of ``clk_core``
     - 0.058
     - 0.058
   * - ``sram_clock_buffer_*`` cells at the top level
     - 0.044
     - 0.044
   * - tree of ``u_report/core_clk``
     - 0.041
     - 0.064
   * - tree of ``clk_cfg``
     - 0.030
     - 0.030
   * - tree of ``regs_1_clk_smp``
     - 0.018
     - 0.018
   * - ``clock_split_buffer_*`` cells at the top level
     - 0.010
     - 0.016
   * - others, each under 0.01 mW
     - 0.023
     - 0.024
   * - clock network
     - 11.382
     - 13.679

Registers are 13.667 mW of the window: 6.556 mW in the deconvolver (1,523 flip-flops), 4.057 mW
in the eight memory wrappers (778) and 1.284 mW in the correlator (425). The SRAMs are 11.916 mW,
of which the transform memories ``u_mem_xfa`` and ``u_mem_xfb`` draw 6.337 mW. Logic is 4.964 mW,
3.510 mW of it in the deconvolver.

Register banks and how often they load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run B synthesises rtl/ with Yosys (read_slang with the hierarchy kept, synth, flatten), counts the
flip-flops of each unit and groups those with a load enable into banks: the flip-flops that share
a clock and an enable (``$_DFFE_*``, and ``$_SDFFCE_*`` whose reset waits for the enable). The
counts equal release 1.0.1's per unit.

.. list-table:: Flip-flops per unit, run B (a Yosys synthesis of rtl/ at commit 6a49d8e), against release 1.0.1's synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - flip-flops
     - with a load enable
     - release 1.0.1
   * - ``u_deconvolver``
     - 1523
     - 182
     - 1,523
   * - ``u_correlator``
     - 425
     - 379
     - 425
   * - ``u_report``
     - 265
     - 178
     - 265
   * - ``u_regs``
     - 191
     - 22
     - 191
   * - ``u_mem_xfa``
     - 143
     - 64
     - 
   * - ``u_mem_xfb``
     - 143
     - 64
     - 
   * - ``u_accumulator``
     - 98
     - 50
     - 98
   * - ``u_mem_acc0``
     - 88
     - 32
     - 
   * - ``u_mem_acc1``
     - 88
     - 32
     - 
   * - ``u_mem_corr``
     - 79
     - 32
     - 
   * - ``u_mem_est0``
     - 79
     - 32
     - 
   * - ``u_mem_est1``
     - 79
     - 32
     - 
   * - ``u_mem_perm``
     - 79
     - 32
     - 
   * - ``u_capture``
     - 60
     - 0
     - 60
   * - ``u_sequence``
     - 27
     - 5
     - 
   * - ``u_resets``
     - 5
     - 0
     - 
   * - ``u_clocks``
     - 2
     - 0
     - 
   * - the eight memory wrappers
     - 778
     - 320
     - 778
   * - **all**
     - 3,374
     - 1,136
     - 3,374 (about 1,100 with an enable)

Run B then simulates that synthesis in the bench's workload run, with each bank's enable and
clock brought out as ports, and counts at each rising edge of a bank's clock whether its enable is
active. A fraction is per rising edge of the bank's root clock (the dividing gate's output in
``u_clocks``: clk_core, clk_cfg or clk_smp), so the unit clock gates lower both the clock and the
load fraction. The wrappers' ``rdata_o`` banks load exactly as often as run T counts ``read_q``
on the RTL, which cross-checks the two simulations.

.. list-table:: Register banks (run B): fraction of the root clock's rising edges at which the bank's clock runs and at which it loads
   :header-rows: 1
   :widths: 12 34 8 9 9 9 9 9

   * - unit
     - registers (bank)
     - flip-flops
     - root clock
     - clock, whole run
     - clock, window
     - loads, whole run
     - loads, window
   * - ``u_accumulator``
     - ``acc_full_o``
     - 1
     - clk_core
     - 1.000
     - 1.000
     - 0.0001
     - 0.0001
   * - ``u_accumulator``
     - ``acc_record_o``, ``fill_bank``
     - 17
     - clk_core
     - 1.000
     - 1.000
     - 0.0000
     - 0.0000
   * - ``u_accumulator``
     - ``drops_o``
     - 16
     - clk_core
     - 1.000
     - 1.000
     - 0.0000
     - 0.0000
   * - ``u_accumulator``
     - ``record``
     - 16
     - clk_core
     - 1.000
     - 1.000
     - 0.3766
     - 0.3135
   * - ``u_correlator``
     - ``corr_flag_o``, ``corr_record_o``
     - 17
     - clk_core
     - 0.451
     - 0.622
     - 0.0000
     - 0.0001
   * - ``u_correlator``
     - ``corr_full_o``
     - 1
     - clk_core
     - 0.451
     - 0.622
     - 0.0001
     - 0.0001
   * - ``u_correlator``
     - ``count``
     - 11
     - clk_core
     - 0.451
     - 0.622
     - 0.3962
     - 0.6218
   * - ``u_correlator``
     - ``difference``, ``sum``
     - 126
     - clk_core
     - 0.451
     - 0.622
     - 0.1642
     - 0.2577
   * - ``u_correlator``
     - ``flag``
     - 1
     - clk_core
     - 0.451
     - 0.622
     - 0.0331
     - 0.0520
   * - ``u_correlator``
     - ``gather_word``
     - 32
     - clk_core
     - 0.451
     - 0.622
     - 0.0328
     - 0.0515
   * - ``u_correlator``
     - ``index``, ``index_unused``
     - 11
     - clk_core
     - 0.451
     - 0.622
     - 0.0656
     - 0.1030
   * - ``u_correlator``
     - ``negated``
     - 64
     - clk_core
     - 0.451
     - 0.622
     - 0.0328
     - 0.0515
   * - ``u_correlator``
     - ``operand``
     - 64
     - clk_core
     - 0.451
     - 0.622
     - 0.1642
     - 0.2577
   * - ``u_correlator``
     - ``record``
     - 16
     - clk_core
     - 0.451
     - 0.622
     - 0.0000
     - 0.0001
   * - ``u_correlator``
     - ``stage``
     - 4
     - clk_core
     - 0.451
     - 0.622
     - 0.0003
     - 0.0005
   * - ``u_correlator``
     - ``table_data``
     - 32
     - clk_core
     - 0.451
     - 0.622
     - 0.0000
     - 0.0000
   * - ``u_deconvolver``
     - ``corr_flag``, ``record``
     - 17
     - clk_core
     - 0.400
     - 0.627
     - 0.0000
     - 0.0001
   * - ``u_deconvolver``
     - ``cycle``, ``pair``, ``saturated_any``
     - 13
     - clk_core
     - 0.400
     - 0.627
     - 0.3997
     - 0.6272
   * - ``u_deconvolver``
     - ``depth_o``
     - 8
     - clk_core
     - 0.400
     - 0.627
     - 0.0002
     - 0.0003
   * - ``u_deconvolver``
     - ``est0_wdata_o``
     - 16
     - clk_core
     - 0.400
     - 0.627
     - 0.1997
     - 0.3134
   * - ``u_deconvolver``
     - ``est_flags_o``, ``est_record_o``
     - 18
     - clk_core
     - 0.400
     - 0.627
     - 0.0000
     - 0.0001
   * - ``u_deconvolver``
     - ``est_full_o``
     - 1
     - clk_core
     - 0.400
     - 0.627
     - 0.0001
     - 0.0001
   * - ``u_deconvolver``
     - ``iteration``
     - 3
     - clk_core
     - 0.400
     - 0.627
     - 0.0002
     - 0.0003
   * - ``u_deconvolver``
     - ``product_high``
     - 16
     - clk_core
     - 0.400
     - 0.627
     - 0.1968
     - 0.3089
   * - ``u_deconvolver``
     - ``ratio_saved[0]``, ``ratio_saved[1]``, ``ratio_saved[2]``, ``ratio_saved[3]``
     - 72
     - clk_core
     - 0.400
     - 0.627
     - 0.0015
     - 0.0024
   * - ``u_deconvolver``
     - ``state``
     - 2
     - clk_core
     - 0.400
     - 0.627
     - 0.0001
     - 0.0001
   * - ``u_deconvolver``
     - ``window_high``
     - 16
     - clk_core
     - 0.400
     - 0.627
     - 0.1972
     - 0.3095
   * - ``u_mem_acc0``
     - ``rd_data_o``
     - 32
     - clk_core
     - 1.000
     - 1.000
     - 0.3500
     - 0.2918
   * - ``u_mem_acc1``
     - ``rd_data_o``
     - 32
     - clk_core
     - 1.000
     - 1.000
     - 0.2516
     - 0.3948
   * - ``u_mem_corr``
     - ``rdata_o``
     - 32
     - clk_core
     - 1.000
     - 1.000
     - 0.2297
     - 0.3605
   * - ``u_mem_est0``
     - ``rdata_o``
     - 32
     - clk_core
     - 1.000
     - 1.000
     - 0.1642
     - 0.2576
   * - ``u_mem_est1``
     - ``rdata_o``
     - 32
     - clk_core
     - 1.000
     - 1.000
     - 0.1970
     - 0.3092
   * - ``u_mem_perm``
     - ``rdata_o``
     - 32
     - clk_core
     - 1.000
     - 1.000
     - 0.0656
     - 0.1030
   * - ``u_mem_xfa``
     - ``rdata_o``
     - 64
     - clk_core
     - 1.000
     - 1.000
     - 0.1970
     - 0.3091
   * - ``u_mem_xfb``
     - ``rdata_o``
     - 64
     - clk_core
     - 1.000
     - 1.000
     - 0.1642
     - 0.2577
   * - ``u_regs``
     - ``hold_q``
     - 2
     - clk_cfg
     - 1.000
     - 1.000
     - 0.0886
     - 0.0001
   * - ``u_regs``
     - ``table_rdata_q``
     - 20
     - clk_core
     - 1.000
     - 1.000
     - 0.0109
     - 0.0000
   * - ``u_report``
     - ``addr_q``
     - 10
     - clk_core
     - 0.066
     - 0.103
     - 0.0328
     - 0.0515
   * - ``u_report``
     - ``fifo_data_q[0]``, ``fifo_last_q``
     - 33
     - clk_core
     - 0.066
     - 0.103
     - 0.0082
     - 0.0129
   * - ``u_report``
     - ``fifo_data_q[1]``, ``fifo_last_q``
     - 33
     - clk_core
     - 0.066
     - 0.103
     - 0.0082
     - 0.0129
   * - ``u_report``
     - ``fifo_data_q[2]``, ``fifo_last_q``
     - 33
     - clk_core
     - 0.066
     - 0.103
     - 0.0082
     - 0.0129
   * - ``u_report``
     - ``fifo_data_q[3]``, ``fifo_last_q``
     - 33
     - clk_core
     - 0.066
     - 0.103
     - 0.0082
     - 0.0129
   * - ``u_report``
     - ``open_q``, ``out_abort_q``, ``out_data_q``, ``out_last_q``
     - 35
     - clk_cfg
     - 1.000
     - 1.000
     - 0.0657
     - 0.1031
   * - ``u_report``
     - ``out_valid_q``
     - 1
     - clk_cfg
     - 1.000
     - 1.000
     - 1.0000
     - 1.0000
   * - ``u_sequence``
     - ``lead``
     - 1
     - clk_core
     - 1.000
     - 1.000
     - 0.3772
     - 0.3141
   * - ``u_sequence``
     - ``period``
     - 4
     - clk_core
     - 1.000
     - 1.000
     - 0.3772
     - 0.3141

The deconvolver's other 1,341 flip-flops and the correlator's other 46 have no enable and load at
every edge of their clock, the unit's gated clock for nearly all of them (62.7% and 62.2% of the
window). The wrappers' input registers
(``addr_q``, ``wdata_q``, ``rd_addr_q``, ``wr_addr_q``, ``wr_data_q``: 420 flip-flops) have no enable
and load at every clk_core edge; a request is pending only when MEN is high, whose fractions
follow.

.. list-table:: Clock gates, SRAM enables and wrapper output registers (run T): fraction of their clock's rising edges
   :header-rows: 1

   * - what
     - instance
     - clock
     - whole run
     - window
   * - clock gate open
     - ``u_correlator.u_clk_gate``
     - clk_core
     - 0.4511
     - 0.6218
   * - clock gate open
     - ``u_deconvolver.u_clk_gate``
     - clk_core
     - 0.3998
     - 0.6272
   * - clock gate open
     - ``u_report.u_core_gate``
     - clk_core
     - 0.0660
     - 0.1033
   * - clock gate open
     - ``u_regs.u_ctrl_gate``
     - clk_cfg
     - 0.0002
     - 0.0000
   * - clock gate open
     - ``u_regs.u_shift_gate``
     - clk_cfg
     - 0.0001
     - 0.0000
   * - clock gate open
     - ``u_regs.g_kernel[0].u_kernel_gate``
     - clk_cfg
     - 0.0001
     - 0.0000
   * - clock gate open
     - ``u_regs.g_kernel[1].u_kernel_gate``
     - clk_cfg
     - 0.0001
     - 0.0000
   * - clock gate open
     - ``u_regs.g_kernel[2].u_kernel_gate``
     - clk_cfg
     - 0.0001
     - 0.0000
   * - clock gate open
     - ``u_regs.g_kernel[3].u_kernel_gate``
     - clk_cfg
     - 0.0001
     - 0.0000
   * - clock gate open
     - ``u_regs.g_kernel[4].u_kernel_gate``
     - clk_cfg
     - 0.0001
     - 0.0000
   * - SRAM MEN high
     - ``u_mem_acc0`` port A
     - clk_core
     - 0.3500
     - 0.2918
   * - SRAM MEN high
     - ``u_mem_acc0`` port B
     - clk_core
     - 0.3499
     - 0.2746
   * - SRAM MEN high
     - ``u_mem_acc1`` port A
     - clk_core
     - 0.2516
     - 0.3948
   * - SRAM MEN high
     - ``u_mem_acc1`` port B
     - clk_core
     - 0.2625
     - 0.4120
   * - SRAM MEN high
     - ``u_mem_perm`` port A
     - clk_core
     - 0.0766
     - 0.1030
   * - SRAM MEN high
     - ``u_mem_xfa`` port A
     - clk_core
     - 0.3940
     - 0.6183
   * - SRAM MEN high
     - ``u_mem_xfb`` port A
     - clk_core
     - 0.3284
     - 0.5153
   * - SRAM MEN high
     - ``u_mem_corr`` port A
     - clk_core
     - 0.2625
     - 0.4120
   * - SRAM MEN high
     - ``u_mem_est0`` port A
     - clk_core
     - 0.2626
     - 0.4121
   * - SRAM MEN high
     - ``u_mem_est1`` port A
     - clk_core
     - 0.2955
     - 0.4636
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_acc0``
     - clk_core
     - 0.3500
     - 0.2918
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_acc1``
     - clk_core
     - 0.2516
     - 0.3948
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_perm``
     - clk_core
     - 0.0656
     - 0.1030
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_xfa``
     - clk_core
     - 0.1970
     - 0.3091
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_xfb``
     - clk_core
     - 0.1642
     - 0.2577
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_corr``
     - clk_core
     - 0.2297
     - 0.3605
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_est0``
     - clk_core
     - 0.1642
     - 0.2576
   * - ``rdata_o`` loads (``read_q``)
     - ``u_mem_est1``
     - clk_core
     - 0.1970
     - 0.3092


The kernel, shift and control register gates in ``u_regs`` stay closed through the window; the
report's clk_core gate is open in 10.3% of it.

Unit energies
~~~~~~~~~~~~~

Run P takes each unit energy from sign-off's instance power in run S where an instance is in the
needed state, and prints the kit's typical Liberty beside it:

- An idle ``sg13g2_sdfrbp_1`` on the free-running clk_core (the median of 50 flip-flops of banks
  that never load in the window, such as ``u_accumulator/drops_o``) draws 4.33 uW in sign-off,
  0.0433 pJ a cycle. The Liberty's CLK pin gives 0.0105 + 0.0105 pJ (rise and fall at 0.097 ns
  slew), 2.10 uW at 100 MHz: sign-off's figure is about twice the Liberty's pin energy, and the
  reason was not looked into. Flip-flops on the gated clocks scale with their gate's open
  fraction (about 2.7 uW at 62.7%), those on clk_cfg draw 2.16 uW.
- A closed ``sg13g2_slgcp_1`` (the kernel gates on clk_cfg) draws 0.0151 pJ a cycle, 1.51 uW at
  100 MHz; the Liberty's CLK pin gives 0.0145 pJ. Open, the correlator's gate adds 0.0445 pJ for
  each edge it passes, its output net included. A bank gate thus costs about 1 to 4 uW at the window's
  fractions (run P lists each); its area is 30.84 um2 (Liberty).
- The SRAMs' A_CLK internal power with MEN, WEN and REN low is 0 in the typical Liberty of all
  three macros; a read is 48.27 pJ (1024x32) and 91.83 pJ (1024x64), a write 58.92 and 110.92 pJ.
  The A_DIN and A_ADDR pins draw energy on every toggle, with MEN low as with MEN high (for
  1024x64 A_DIN 0.2319 pJ rising, 0.0979 pJ falling with MEN low).
- Sign-off's SRAM power per enabled cycle in run S is 16.7 to 59.2 pJ (for example
  ``u_mem_xfa``: 3.657 mW at MEN 61.8%, 59.15 pJ), below the Liberty's read and write energies.
  This was not traced further; the savings below use sign-off's figures as they are.

What each change would save
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Savings over the window at typical, run P, in mW, as sign-off's power check would count them on
release 1.1's database. Each is a first-order figure: the clock tree below a new gate, the
placement and the timing after the change were not built or measured.

.. list-table:: Savings and costs over the window (run P, from runs S, B and T)
   :header-rows: 1
   :widths: 22 9 9 9 51

   * - change
     - saves
     - costs
     - net
     - how it was computed
   * - A clock gate (``lwr_clk_gate``, ``sg13g2_slgcp_1``) per register bank, outside the memory
       wrappers, in place of the enable's hold path
     - 1.567
     - 0.045
     - 1.522
     - 35 of the 38 banks gain: for each, flip-flops x 0.0433 pJ x root clock rate x (clock
       fraction - load fraction) saved, and 0.0151 pJ x clock fraction + 0.0445 pJ x load fraction,
       at the root rate, for the gate. The largest: ``u_correlator`` ``sum``/``difference`` (126
       flip-flops, 0.199 mW), ``u_deconvolver`` ``ratio_saved`` (72, 0.195), ``u_correlator``
       ``negated`` (64, 0.158) and ``operand`` (64, 0.101). The enable logic that a gate makes
       redundant and the leaf buffers behind each gate are not counted. With the Liberty's
       2.10 uW an idle flip-flop instead of sign-off's 4.33 uW, the saving halves.
   * - Wrapper input registers (420 flip-flops) loaded only with a request
     - 1.047
     - 0.032
     - 1.015
     - For each SRAM port, flip-flops x 0.0433 pJ x 100 MHz x (1 - MEN fraction) saved, one gate
       a port (10) at the port's MEN fraction as its cost. The write data could load on writes
       alone, which saves more; the read and write split was not counted.
   * - The same, at the macros' pins
     - at most 0.702
     - 0
     - at most 0.702
     - All A_ADDR, A_DIN, B_ADDR and B_DIN toggles of the window (sign-off's activity in run S) x
       the Liberty's mean of rise and fall energy with MEN low. Registers that load only with a
       request leave the pins still between accesses; the part of the toggles that falls in
       cycles without an access was not separated, so this is a bound.
   * - Wrapper output registers (``rdata_o``, 320 flip-flops) behind a gate each
     - 0.990
     - 0.022
     - 0.968
     - As the banks, with the ``read_q`` fractions (0.103 to 0.395 of the window); 8 gates.
   * - Stopped SRAM clocks instead of MEN low
     - at most 0.044
     - 0
     - at most 0.044
     - Inside the macros nothing: A_CLK draws 0 pJ with MEN, WEN and REN low, which the wrappers
       already hold in idle cycles (WEN and REN follow the request). Only the clock buffers that
       drive the SRAM clock pins (``sram_clock_buffer_*``, 0.044 mW with their nets) could stop.
   * - SRAM enables
     - 0
     - 0
     - 0
     - MEN is high only in cycles with an access. This note did not look for accesses beyond the
       specification's schedule (Memories, Access schedule); the bench probes (``make
       bench-probes``) compare each SRAM's enable counts per pass with it and were not rerun here.
   * - Operand isolation
     - at most 4.120
     - not counted
     - at most 4.120
     - Bounded by the correlator's and deconvolver's whole logic power in the window (0.611 and
       3.510 mW). The deconvolver's logic draws 5.60 mW per unit of its clock's open fraction
       over the whole run (2.238 mW at 40.0%) and over the window (3.510 mW at 62.7%), so it is
       quiet while its gate is closed: isolation can only act in running cycles, in the cones of
       the 182 deconvolver and 379 correlator flip-flops with an enable. The toggles in cycles
       without a load were not measured.
   * - Leaf clock buffers ``sg13g2_buf_4`` instead of ``sg13g2_buf_16``
     - 4.668
     - 0
     - 4.668
     - The 486 leaf ``sg13g2_buf_16`` draw 5.278 mW internal; the Liberty's energy an edge pair at
       the lightest load is 0.0359 pJ for ``sg13g2_buf_4`` against 0.1439 pJ, which saves 3.962
       mW, and the input capacitance falls from 17.05 to 3.70 fF, which saves 0.705 mW on the nets
       above (edge rate from each buffer's internal power). The leaves drive 6 to 7 sinks on average
       (3 to 8; counted in run W's ``layout/final.v``) on 35.9 fF on average, 91.3 fF at most. Cell area falls by 30.84 um2 a leaf,
       14,990 um2 in all. Insertion delay, skew and slew with smaller leaves were not checked,
       and the clock network's other 345 ``sg13g2_buf_16`` were not priced.

The gates of the first three rows share nothing, so their nets add up (3.505 mW, or 4.207 mW
with the pin bound); the leaf-buffer row is independent of them to first order, but a gated bank
needs its own leaves, so the two should be priced together once the tree is planned.

Rerunning on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Each script fails on input it cannot use, with a line ``NAME FAIL reason`` and exit status 1;
each was seen to fail once:

- ``tests/power/window.py`` with ``--probes`` naming a copy of the probes that looks for
  ``word_last_o`` instead of ``word_first_o``: ``WINDOW FAIL no first chip of record 1 found``.
- ``tests/power/register_banks.py`` with ``--rtl`` naming a copy of rtl/ whose
  ``u_clocks.u_gate_core`` is renamed: ``BANKS FAIL clock net u_clocks.clk_root is driven by
  u_clocks.u_mux.u_cell, not by a clock gate leading to a root clock``.
- ``flow/power_by_unit.py`` on a copy of run S's power folder with one line of ``instances.tsv``
  cut short: ``POWER FAIL ... line 1000 has 5 fields``; and on a folder without ``instances.tsv``.
- ``flow/power_savings.py`` with ``--window`` naming the output of the failed window run above:
  ``SAVINGS FAIL ... is not a passing output of tests/power/window.py``.

On release 1.2's database: run ``tests/power/window.py`` on its RTL (the times move if the start
latency or the pipeline changes), put its ``[power]`` lines into the sign-off configuration, run
sign-off's power check with and without the window, then ``flow/power_by_unit.py`` on both power
folders, ``tests/power/register_banks.py`` with the new times and ``flow/power_savings.py``. The
bank and clock-tree names in the scripts follow release 1.1's RTL and tree stage (the root clock
gates ``u_clocks.u_gate_core``, ``u_gate_cfg``, ``u_gate_smp``; the kernel gates and the
correlator's gate for the unit energies; buffers named ``clkbuf_leaf_*``), and they fail rather
than guess when these are missing.
