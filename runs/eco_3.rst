ECO with sign-off's capacitance at each corner
==============================================

As run eco-2, with the rounds' extraction scaled as sign-off scales it: ``adjust_rc`` multiplies
the extracted capacitance by 1.12 at slow and 0.88 at fast. Margins 30% for slew and capacitance,
0.08 ns for hold. Views in a scratch folder, not in build/flow/eco; sign-off on a copy of the
configuration that names them, ``--only timing,routing,antenna``, 7 cores.

- Before the first round, at func and slow, the rounds now read what sign-off read on the final
  database: setup 0.097 ns and hold -0.031 ns on clk_core (on nominal capacitance: 0.416 and
  -0.049).
- 274 cells added, none removed: 190 ``sg13g2_dlygate4sd3_1``, 38 ``sg13g2_buf_4`` at SRAM pins
  (15 outputs of CORR, 12 of EST0; 11 inputs), 4 more ``sg13g2_buf_4``, 18 ``sg13g2_buf_8``,
  2 ``sg13g2_buf_2`` and 1 ``sg13g2_buf_1`` from ``repair_design`` and ``repair_timing``, and 21
  antenna diodes. 3 cells resized: the two of eco-1 and a hold buffer, buf_1 to buf_2.
  Standard-cell area 690,982 um2 (+0.6%); wire length 2,153,400 um.
- Time: rounds 2 min, route with two antenna rounds and fill 11 min, GDS 10 min, on a machine
  that a whole sign-off run shared.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - 0.231
     - 0.098
   * - func, typical
     - 1.027
     - 0.071
   * - func, fast
     - 1.442
     - -0.004 (1)
   * - shift, slow
     - 4.480
     - 0.251
   * - shift, typical
     - 4.681
     - 0.149
   * - shift, fast
     - 4.800
     - 0.079

- Electrical passes in both modes at every corner: worst slew ``u_mem_corr/u_macro/A_DIN[5]``
  0.503 ns against 0.595 at slow, worst capacitance ``u_mem_est0/u_macro/A_DOUT[12]`` 56.8 fF
  against 64.
- The one hold miss is again ``u_mem_acc1/wr_data_q[26]`` to ``u_mem_acc1/u_macro/B_DIN[26]`` at
  fast, -0.0044 ns; the rounds, on parasitics now equal to sign-off's before the route, left every
  endpoint 0.08 ns clear. The route of every net, clock nets included, comes after the last round
  and is what moves it; why it moves this path by more than the margin was not found.
- antenna, routing, parasitics, corners, clocks, constrained, exceptions and sdc pass.
