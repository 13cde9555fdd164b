Clock tree, routing, fill and GDS on the frozen outline
=======================================================

RTL at c62ebfc, outline at RTL freeze (die 2,381.76 x 1,591.38 um, PERM and CORR in the band),
``make route-report`` from the placed database of run taps5-freeze-outline, 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - time
     - result
   * - clock tree, repair, detailed placement
     - ``make cts``
     - 569 s
     - 4_cts.odb; setup clk_core -0.201 ns at slow on placement parasitics, hold met at slow
   * - global route, repair, antennas
     - ``make global-route``
     - 273 s
     - no overflow (usage 18.6%, Metal2 at most), 0 antenna violations after 58 diodes
   * - detailed route, antennas
     - ``make detail-route``
     - 657 s
     - 0 violations, 0 antenna violations after one more round of 23 diodes
   * - fill, supplies, views
     - ``make finish``
     - 30 s
     - 94,485 fill cells; VDD and VSS connected; odb, DEF and netlist in build/flow/final
   * - GDS
     - ``make gds``
     - 6 s
     - build/flow/final/hinterland_lwr.gds with the kit's cell and SRAM layouts
   * - routed timing
     - ``make route-report``
     - 77 s
     - runs/timing_route_func.txt and runs/timing_route_shift.txt, runs/routed.png

Final: 45,986 cells without fill (686,694 um2), utilization 62.2% with the macros; 1,185 clock
buffers with trunk and delay buffers, 83 antenna diodes.

Clock tree
----------

The tree builder first balanced against the divided clocks of the flow's constraints, which
hide their sinks from clk_smp::

   [WARNING CTS-0179] No paths found for pin u_deconvolver/divide_remainder\[0\]\[159\]$_DFF_P_/CLK.
   [INFO CTS-0033] Balancing latency for clock clk_smp
   [INFO CTS-0036]  inserted 28 delay buffers

and put 2.6 ns of delay buffers ahead of the clk_core and clk_cfg gates: clk_smp sinks at
2.4 to 2.8 ns, clk_core at 10.4 to 12.0 ns. The stage now builds the tree with clk_smp alone,
which reaches every sink through the root gates, and reads the flow's constraints after it. The
unit gates (sg13g2_slgcp_1, the kit's only gating cell) drove 0.13 pF of wire to their tree roots
with 0.8 ns of slew: they now stand at the centre of their registers. With a buffer distance of
200 um in place of 100 the arrivals at slow fell from 4.3 to 5.2 ns to 2.9 to 3.8 ns.

At slow, after repair (runs/clock_tree_cts.txt): clk_smp 3.71 to 3.83 ns, clk_core 2.98 to
3.61 ns (macros included), clk_cfg 2.90 to 3.00 ns. The specification's limits are 2.7 ns for
clk_smp and 3.0 ns for the divided clocks, and 0.6 ns of skew in a domain: clk_smp is 1.1 ns
over, clk_core's skew is 0.63 ns. The trunk from the west mux to the root gates takes 1.1 ns
of it, and the balancer added 14 delay buffers on the clk_smp branch.

Two corners in one session give a forwarded clock the slow latency at the fast corner, and hold
repair then chased 2.3 ns on seq_chip_o that one corner a session does not show. Hold repair
leaves the ports timed against clk_core_o and clk_cfg_o out; the routed reports, one corner a
session, time them (hold +0.047 to +0.442 ns).

Timing
------

Worst setup and hold per clock, func mode, in ns:

.. list-table::
   :header-rows: 1

   * - clock
     - after the tree, slow
     - global route, slow
     - routed, slow
     - routed, fast
   * - clk_smp
     - +0.307 / +0.066
     - +0.011 / -0.230
     - +0.691 / +0.111
     - +1.655 / +0.122
   * - clk_core
     - -0.201 / 0.000
     - -0.334 / -0.065
     - +0.416 / -0.049
     - +1.656 / -0.062
   * - clk_cfg
     - -0.056 / +0.254
     - -0.048 / +0.241
     - +1.312 / +0.158
     - +6.002 / +0.055

The first two columns are the flow's constraints with both corners loaded, the routed ones
func.sdc with one corner and OpenROAD's extraction. Their fast hold read -0.88 and -1.06 ns on
clk_core, while func.sdc at the fast corner alone on the global-route database read +0.101 ns.
Setup is met in every clock at both corners after routing; shift mode has scan_clk at +14.171 ns.
Hold misses at u_mem_corr/wdata_q[24]/D (-0.049 ns at slow, -0.062 ns at fast).

Sign-off
--------

``signoff run signoff/hinterland_lwr.toml --only layout`` on build/flow/final: placement,
antenna, grid, macros, routing (0 router markers, no opens, shorts or signal above Metal5),
power (33.9 mW) and ir (0.11% drop at the configured feed points) pass; SIGNOFF PARTIAL.

``--only timing``: clocks, corners, parasitics, constrained, exceptions and sdc pass; slack and
electrical fail::

   fail hold/func/fast_1p32V_m40C: -0.071425 ns (at least 0), u_correlator/cw_data_o[24]$_SDFF_PP0_/Q to u_mem_corr/wdata_q[24]$_DFF_P_/D; 18 of 7202 endpoints miss, by 0.3917 ns in all
   fail hold/shift/slow_1p08V_125C: -0.20261 ns (at least 0), adc_data_i[1] to u_capture/sample_pin[1]$_DFF_P_/D; 36 of 6755 endpoints miss, by 4.229 ns in all
   fail slew/func/slow_1p08V_125C: 16 pins over; worst u_deconvolver/place8398/A 3.043 ns (at most 2.507), u_deconvolver/_54683_/Y 3.039 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_mem_corr/u_macro/A_DOUT[9] 116.3 fF (at most 64), u_mem_corr/u_macro/A_DOUT[14] 90.8 fF (at most 64)

- The shift misses are input ports against scan_clk: shift.sdc gives every clocked port a
  minimum delay of 0 against scan_clk, and the flow's constraints time the acquisition and host
  ports against the functional clocks only, so repair never saw them.
- No stage after placement runs repair_design, and the new outline moved CORR into the band:
  its DOUT pins drive up to 116 fF against the macro's 64 fF limit.
