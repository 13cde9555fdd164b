ECO with wider margins on nominal capacitance
=============================================

As run eco-1, on the same routed database, with ``repair_design -slew_margin 30 -cap_margin 30``
and ``repair_timing -hold -hold_margin 0.08``; parasitics still at the extraction rules' nominal
capacitance. Views in a scratch folder, not in build/flow/eco; sign-off on a copy of the
configuration that names them, ``--only timing,routing,antenna``.

- 225 cells added, none removed: 166 ``sg13g2_dlygate4sd3_1``, 26 ``sg13g2_buf_4`` at SRAM pins
  and 6 more from ``repair_design``, 11 ``sg13g2_buf_8``, 1 ``sg13g2_buf_2``, 1 ``sg13g2_buf_1``
  and 14 antenna diodes; the same 2 cells resized. Standard-cell area 690,230 um2 (+0.5%).
- Electrical passes in both modes at every corner: worst slew ``u_mem_corr/u_macro/A_DIN[12]``
  0.483 ns against 0.595 at slow, worst capacitance ``u_mem_est0/u_macro/A_DOUT[12]`` 56.0 fF
  against 64.
- Slack: setup 0.235, 1.030 and 1.444 ns in func (slow, typical, fast), 4.480, 4.681 and 4.800 in
  shift; hold 0.229, 0.067 and -0.008 ns in func, 0.247, 0.146 and 0.069 in shift. The one miss
  is ``u_mem_acc1/wr_data_q[26]`` to ``u_mem_acc1/u_macro/B_DIN[26]`` at fast, the endpoint that
  was worst (0.001 ns) in eco-1.
- With sign-off's fast SPEF read into OpenROAD, the same path reads -0.0079 ns, as sign-off does,
  and ``repair_timing -hold`` mends it: the rounds had missed it on nominal capacitance, where
  the fast corner sees 14% more wire capacitance than sign-off (1 / 0.88).
