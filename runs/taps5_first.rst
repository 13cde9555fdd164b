First full synthesis and placement, KERNEL_TAPS = 5
===================================================

RTL at c62ebfc, ``make report`` from a clean build folder, 8 threads.

Settings
--------

- Synthesis: ORFS with the slang front end, hierarchy kept, ABC area script, slow corner,
  flops mapped to ``sg13g2_dfrbp_1``. ABC's buffers are removed at the floorplan.
- Floorplan: die 2,460 x 1,640 um, core (10.08, 11.34) to (2449.92, 1629.18), macros in two rows,
  10 um halos, channels of 45.1 to 45.9 um; tracks 0.48 x 0.42 um on Metal1 to Metal5.
- Power grid: Metal1 rails, Metal5 straps 1 um wide at 75.6 um in the band, TopMetal1 straps
  3.2 um wide at 75.6 um as supply pins, Metal5 straps 2 um wide at 16.8 um over each SRAM.
- Global placement: timing-driven and routability-driven at density 0.60, with the scan flops
  already in. It ran without a crash on IHP.

Decisions
---------

- Metal5 band straps 2 um wide left the Metal1 VDD rails beside them without a via to
  TopMetal1 (PDN-0178, PDN-0179 "unable to repair all channels"); 1 um straps, placed half a row
  off the rails, connect every rail. check_power_grid passes for VDD and VSS after placement.
- Rows are cut across the whole width of each channel (half the widest channel either side of
  each macro), since rows in a 45 um channel got no TopMetal1 strap.
- scan_replace keeps the q-only flavour: synthesis maps to ``sg13g2_dfrbp_1`` so that every
  register becomes ``sg13g2_sdfrbp_1``.
- Stitching, the tie clean-up and buffer_ports in the session of global placement stopped
  with EST-0104 (inconsistent parasitics state); global placement is now a stage of its own.

Results
-------

Synthesis: 38,801 cells, 32,995 without ABC's 5,779 buffers and 27 ties; 3,374 flops.
Placed: 40,060 cells, 565,521 um2 of cells, utilization 55.3% with the macros. 8 chains of 420
to 422 flops. No placement violation.

Worst setup slack, slow corner, ideal clocks: clk_smp +0.089 ns (the scan_out[2] output budget),
clk_core +0.716 ns (scan_in into an SCD pin; the worst functional path is +0.969 ns in the
deconvolver, 39 levels), clk_cfg +3.627 ns, scan_clk +14.264 ns in shift. Hold before the tree:
-0.684 ns on clk_core (SRAM inputs).

Stage times: synthesis 31 s, floorplan 1 s, scan 1 s, grid 2 s, global placement 56 s,
stitching, repair and detailed placement 44 s, reports 7 s.
