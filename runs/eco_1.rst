ECO on the routed database: SRAM pin buffers, slew, capacitance and hold
========================================================================

The ECO stage of fd125e8 (flow/eco.tcl, flow/eco_route.tcl, 8 threads) on the routed and
filled database of 9cdd2b4, RTL at c62ebfc. Four rounds, one sign-off mode and corner a session
(func slow, func fast, shift slow, shift fast), each on parasitics that OpenROAD extracts by the
platform's rules: buffers at SRAM pins, ``repair_design`` with 20% slew and capacitance margins,
``repair_timing -hold`` with a 0.05 ns margin, legalisation with the unchanged cells locked and
an incremental global route. Then every signal net is routed again on the updated guides, with
two rounds of antenna repair, fill and the views in build/flow/eco.

Changes
-------

- 148 cells added, none removed: 99 ``sg13g2_dlygate4sd3_1`` hold cells, 19 ``sg13g2_buf_4`` at
  SRAM data outputs over 48 fF (14 on CORR, 5 on EST0), 7 ``sg13g2_buf_4`` at SRAM inputs slower
  than 80% of their limit, 7 buffers from ``repair_design`` (6 ``sg13g2_buf_8``, 1
  ``sg13g2_buf_1``) and 16 antenna diodes.
- 2 cells resized: ``u_correlator/_4261_`` a21oi_1 to a21oi_2 and ``u_correlator/_5077_``
  nor2_1 to nor2_2.
- Standard-cell area 686,694 to 688,933 um2 (+0.3%); wire length 2,151,600 to 2,152,400 um.
- Time: rounds 1.7 min, route with two antenna rounds and fill 18 min, GDS 7 min.

Sign-off before and after
-------------------------

``signoff run`` with a copy of the configuration whose [files] name build/flow/eco,
``--only timing,routing,antenna``; before is the whole run on the final database. Worst slack
in ns; hold misses in brackets.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - 0.097
     - 0.210
     - -0.031 (5)
     - 0.030
   * - func, typical
     - 1.312
     - 1.017
     - -0.041 (4)
     - 0.062
   * - func, fast
     - 1.668
     - 1.455
     - -0.071 (18)
     - 0.001
   * - shift, slow
     - 4.486
     - 4.480
     - -0.203 (36)
     - 0.169
   * - shift, typical
     - 4.684
     - 4.681
     - -0.112 (38)
     - 0.086
   * - shift, fast
     - 4.802
     - 4.800
     - -0.083 (50)
     - 0.019

Electrical, both modes alike:

- Slew: 16 pins over at slow (``u_deconvolver/place8398/A`` 3.04 ns against 2.51) and
  ``u_mem_acc1/u_macro/B_MEN`` 0.56 ns against 0.476 at typical, before; none after (worst
  ``u_mem_corr/u_macro/A_DIN[16]``, 0.565 ns against 0.595 at slow).
- Capacitance: 14 pins over at slow, 9 at typical and 4 at fast (``u_mem_corr/u_macro/A_DOUT[9]``
  116 fF against 64), before. After, one at slow: ``u_deconvolver/estimate_bin[0]$_SDFF_PP1_/Q``
  314.6 fF against 300, on the net est0_wdata[16] of four loads over 800 um, which the new route
  lengthened; the SRAM outputs read 51.5 fF at most.
- slack: every setup and hold item passes; the check fails only on the pending row for hold,
  under which nothing fails any more.
- routing, antenna, parasitics, corners, clocks, constrained, exceptions and sdc pass.

OpenROAD's own reports on build/flow/eco, one mode and corner a session with extracted
parasitics: no hold miss, no slew or capacitance violation in either mode at slow, typical and
fast; worst hold 0.018 ns (func, slow, clk_core) and 0.031 ns (func and shift, fast).

Findings
--------

- The detailed router does not route a routed database incrementally: with the wires of the
  changed nets removed and the others kept, it routed every net again over the old wires (237,000
  violations in the first pass). It also stopped with DRT-1010 on two of its own wires that end in
  an extended point (a tie cell's wire to reg_rdata_o and one on an SRAM pin of EST0). The stage
  therefore removes every signal wire and routes on the updated guides: 0 violations after four
  passes.
- OpenROAD's extraction reads wire capacitance at its nominal value; sign-off takes 1.12 times it
  at slow and 0.88 times at fast. Against it, sign-off's fast hold was 0.03 ns lower than the
  rounds', and the full route moved a flop output from under to over its limit.
