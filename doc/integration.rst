Integration notes
=================

hinterland-lwr is one of the two rangers of the receiver SoC, one per receive channel. It takes
its ADC and laser-driver signals on the west edge and its host bridge on the east edge. This
note gives what the chip must provide and what it can rely on.

Clocks
------

``clk_smp`` is the 200 MHz ADC clock from the chip clock generator and the only functional clock
input. The block divides it by clock gating: clk_core passes one ``clk_smp`` pulse in two and
clk_cfg one in four, so both are high for 2.5 ns only. The block forwards both:

- ``clk_cfg_o`` (50 MHz, high 2.5 ns of 20 ns) clocks the host bridge. It is taken from the
  clk_cfg tree at the east edge at the depth of the east port registers, so the bridge sees the
  clock that those registers see. The bridge must take ``reg_*`` and ``rpt_*`` on its rising
  edge and must accept a 2.5 ns high pulse. The budgets on ``reg_*`` (11 ns, because the bridge
  sits at the die centre) and ``rpt_*`` (10 ns) count from ``clk_cfg_o`` at the block pin.
- ``clk_core_o`` (100 MHz, high 2.5 ns of 10 ns) clocks the laser driver's chip register. It is
  taken from the clk_core tree at the west edge at the chip register's depth. The driver takes
  ``seq_chip_o`` on the rising edge of ``clk_core_o``; the block leaves 4.5 ns of the period
  for the board and the driver's setup.

A laser driver clocked by ``clk_smp`` alone cannot find the chip boundary, because the phase of
the block's divider is random after power-up and a signal that changes once per clk_core cycle
cannot be sampled unambiguously on every ``clk_smp`` edge with the budget above.

``scan_clk`` (25 MHz) is used only in scan shift with ``scan_mode`` = 1; ``scan_mode`` is static
in either mode.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. Each must stay low for at least
4 cycles of its own clock: 40 ns for ``rst_core_n`` and 80 ns for ``rst_cfg_n``. A shorter
pulse may be missed. Either may be asserted at any time, alone or with the other, and the
clocks must keep running through a reset.

- ``rst_core_n`` clears the record pipeline. Records in flight are lost, a record on the report
  port is closed with an abort beat, and the registers, kernel and table are kept. If
  ``CTRL.RUN`` is 1, a new record starts after release.
- ``rst_cfg_n`` clears the register side and, through the block, the record pipeline. The
  registers return to their reset values, so the host must load the kernel and ``SHIFT`` again.
  The permutation table is kept.

Power
-----

The block's supply pins are vertical TopMetal1 straps of ``VDD`` and ``VSS``. Nothing of the
block is drawn on TopMetal2, which belongs to the chip grid. The block assumes a chip grid of
horizontal TopMetal2 straps, 10 um wide, of each net at a pitch of 100 um, joined to the
block's straps wherever they cross; the static drop limit of 3% per rail is measured from those
crossings. The chip grid's own drop adds to the block's and must be budgeted at chip level.

Scan
----

Every register is on one of eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted
by ``scan_clk`` with ``scan_mode`` = 1 and ``scan_en`` = 1. No lockup latches are needed,
because all registers share the scan_clk tree in shift.

Hand-off views
--------------

``make views`` writes, from the database that sign-off reads (after the ECO stage), into
``build/flow/views``: the layout abstract ``hinterland_lwr.lef`` (pins and obstructions on the
layers the block uses), the netlist ``hinterland_lwr.v`` without fill cells, the GDS, and for
each of the slow, typical and fast corners, in an OpenROAD session of its own, the extracted
``hinterland_lwr_CORNER.spef`` (capacitance times 1.12 at slow and 0.88 at fast, as sign-off
scales the nominal rules), the functional mode's constraints written flat
(``hinterland_lwr_func_CORNER.sdc``, with the port budgets resolved against this layout's clock
arrival) and the Liberty timing model ``hinterland_lwr_CORNER.lib``. The models' input arcs
include the SDC's driving cell, ``sg13g2_buf_4``. The scan-shift constraints are
``constraints/shift.sdc``.

Clock-tree report
-----------------

``make clock-report`` measures the clock tree of the tree stage's database, or of the routed one
with ``CLOCK_STAGE=route``, in one OpenROAD session for each of the slow, typical and fast
corners, since with several corners loaded a generated clock's latency mixes them. It reads the
functional mode's constraints with propagated clocks, and parasitics estimated from placement or,
once routed, extracted with the platform's rules. A sink's arrival is the mean of its early and
late arrival from the ``clk_smp`` pin. The report gives the insertion delay by sink class
(clk_smp registers with the phase counter and capture registers, clk_core registers, clk_cfg
registers, the ten SRAM clock pins, the ports ``clk_core_o`` and ``clk_cfg_o``), each SRAM
clock pin's advance on the mean arrival of its wrapper's registers, the skew in each domain with
the counter and macro clock pins, and for every register pair of a cross-domain path the capture
arrival minus the launch arrival, functional and scan data pins apart, each with its worst pins
named. The specification's clock-tree targets (Clocks) are slow-corner figures; the report
holds every corner to the limits of insertion, skew and arrival difference, judges the SRAM
advance (0.1 to 0.3 ns) at the slow corner only and shows it at the others, and exits non-zero
on a miss, on a net of more than 8 loads at the sinks (no tree) and on a figure it cannot
compute. It was seen to fail on the placed database, on a copy of a tree database with two
delay cells before the clock pin of ``u_regs/busy_q`` (clk_cfg skew 1.15 ns at slow), and on a
copy of the tree database of this session's flow with two delay cells before
``u_mem_xfa/u_macro/A_CLK`` (``flow/clock_report_fault.tcl`` with ``FAULT_PIN`` set to that
pin): advance -1.549 ns, clk_core skew 1.90 ns and SRAM insertion 4.35 ns at slow.

Last results (``runs/clock_report_cts.txt`` and ``runs/clock_report_eco.txt``, reported at
commit a0ac9ad): the tree database of the flow of RTL f04b2e3 and flow 83508f6 with placement
parasitics, and the database after the ECO stage, which sign-off reads, with extracted
parasitics. Every figure passes at every corner.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 10

   * - figure (ns)
     - tree, slow
     - after ECO, slow
     - after ECO, typical
     - after ECO, fast
     - limit
   * - insertion to clk_smp registers, max
     - 2.26
     - 2.37
     - 1.57
     - 1.13
     - 2.7
   * - insertion to clk_core registers, max
     - 2.57
     - 2.78
     - 1.84
     - 1.33
     - 3.0
   * - insertion to clk_cfg registers, max
     - 2.50
     - 2.65
     - 1.77
     - 1.28
     - 3.0
   * - insertion to SRAM clock pins, max
     - 2.34
     - 2.52
     - 1.68
     - 1.21
     - 3.0
   * - insertion to ``clk_core_o`` / ``clk_cfg_o``
     - 2.57 / 2.55
     - 2.68 / 2.74
     - 1.76 / 1.82
     - 1.24 / 1.30
     - none
   * - SRAM clock advance on the wrapper's registers, min to max
     - 0.12 to 0.20
     - 0.13 to 0.21
     - shown
     - shown
     - 0.1 to 0.3 (slow)
   * - skew clk_smp / clk_core / clk_cfg
     - 0.14 / 0.39 / 0.30
     - 0.07 / 0.42 / 0.35
     - 0.06 / 0.31 / 0.27
     - 0.05 / 0.26 / 0.24
     - 0.6
   * - cross-domain arrival difference, functional / scan data
     - 0.29 / 0.29
     - 0.37 / 0.30
     - 0.28 / 0.21
     - 0.24 / 0.16
     - 0.6

The plan's design figures (Clocks) are 2.0 to 2.6 ns of insertion, 0.4 ns of skew and 0.3 ns of
cross-domain difference: after the ECO stage the clk_core and clk_cfg registers reach 2.78 and
2.65 ns, the clk_core skew is 0.42 ns and the largest cross-domain difference 0.37 ns (from
``u_regs/run_o`` to ``u_accumulator/pipe_handover[0]``), over those figures and within the
limits. The latest clk_core register is ``u_deconvolver/backward_low[0][87]``, at the end of the
deconvolver's tree of 1,523 registers.

Earlier structure, for the record: the trunk of four ``sg13g2_buf_8``, unit gates at their
registers and clock nets estimated as Metal2 gave 3.63 to 3.79 ns at slow on the routed
database (commit 106bd81), every insertion limit missed. The changes of the tree stage
(specification, Clocks) took it to the figures above.
