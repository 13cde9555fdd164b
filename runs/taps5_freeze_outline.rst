RTL-freeze outline at 56% starting utilization
==============================================

RTL at c62ebfc, ``make report VARIANT=freeze`` from a clean build folder, 4 threads.

Arithmetic
----------

``make utilization`` on the synthesised netlist:

- Standard cells: 32,995 cells, 457,493 um2 at the slow Liberty areas. ABC's 5,779 buffers and
  the 27 tie cells are left out, as in the cell counts; the cell counts, from LEF outlines, give
  457,497 um2.
- Macros: 2 x 685.49 x 385.37 + 4 x 416.64 x 336.46 + 2 x 784.48 x 336.46 = 1,616,957.6 um2
  (1,616,958 um2), from the LEF outlines of the eight SRAMs.
- Core at 56%: (457,493 + 1,616,958) / 0.56 = 3,704,376 um2. With a 1.5:1 die and margins of
  10.08 um (21 sites) and 11.34 um (3 rows), the core takes 415 rows (1,568.70 um) and 4,920
  sites (2,361.60 um): 3,704,642 um2.
- Die: 2,381.76 x 1,591.38 um, die_area_um2 3,790,285, aspect 1.497.
- The core is narrower than 2,380 um, so PERM and CORR stand in the band.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area, um2
     - utilization
   * - synthesis
     - 32,995
     - 457,493
     - 56.00%
   * - floorplan
     - 37,259
     - 488,439
     - 56.83%
   * - placed
     - 40,007
     - 564,530
     - 58.89%

At the floorplan ABC's buffers are gone and a tie cell is made for each load; at placement the
scan flops, port buffers and repair are in.

Floorplan
---------

- Core (10.08, 11.34) to (2371.68, 1580.04). Band 396.71 to 1,194.67 um, 798 um tall, centre
  (1190.88, 795.69).
- North row ACC0, XFA, EST0 in R0, south row ACC1, XFB, EST1 in MX; channels 237.07 um wide,
  blocked, without rows.
- PERM in R0 at (605.76, 827.82), across the mouth of the ACC0-XFA channel, 32.1 um above the
  centre line and 30.4 um below ACC0. CORR in MX at (1627.68, 427.10), across the mouth of the
  XFB-EST1 channel, 32.1 um below the centre line. Both have their pins towards the centre line.
- 421 rows, 1,657,723 um2 of sites.

Results
-------

Worst setup slack, slow corner, ideal clocks: clk_smp +0.053 ns (the scan_out[3] output budget),
clk_core +0.884 ns (deconvolver, 36 levels), clk_cfg +4.473 ns; scan_clk +14.465 ns in shift.
Hold before the tree: -0.691 ns on clk_core (SRAM inputs). Against the 2,460 x 1,640 um outline
(run taps5-clk-pin-centred): clk_smp -0.121 ns, clk_core +0.285 ns, clk_cfg +0.518 ns.

- Placement: no violation; 8 chains of 422 and 420 flops; a second run wrote the same placed DEF.
- Power grid: check_power_grid passes for VDD and VSS at the grid stage and after placement. On a
  copy with the grid over PERM removed it stops with PSM-0069, PERM's ``VDD!`` and ``VDDARRAY!``
  unconnected.
- ``make check-plan`` and ``make check-constraints`` pass.
- Congestion estimate of global placement: weighted 1.152 with an overflow of 252 (1.005 and 3.6
  on the 2,460 x 1,640 um outline). A global route of the placed database with the flow's layers
  and adjustments, without a clock tree, has no overflow: 17.2% of the resources, 2.53 m of wire
  (15.8% and 2.55 m on the 2,460 x 1,640 um outline).

Stage times: synthesis 55 s, floorplan 3 s, scan 1 s, grid 3 s, global placement 126 s,
stitching, repair and detailed placement 76 s, reports 15 s.
