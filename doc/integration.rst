Integration notes
=================

hinterland-lwr is one of the two rangers of the receiver SoC, one per receive channel. It takes
its ADC and laser-driver signals on the west edge and its host bridge on the east edge. This
note gives what the chip must provide and what it can rely on. The views that the chip reads
(GDS, LEF, Liberty models, netlist, SPEF and constraints) are listed in the section "Hand-off
views" below.

The sections "Release 1.2.2", "Release 1.2.1" and "Release 1.2" below give what the current
release changes for the chip. Release 1.2.2's figures come from its release build (run record of
release 1.2.2); those of the other two sections come from release 1.2.1's release build (a fresh
clone of e7272a2, ``make signoff`` and ``make release`` at a3600d5; run record of release 1.2.1)
unless they name a release 1.2 build (run record of release 1.2: the first, 8e580a4, the third, fb83761, or the
fourth, a58501c). Unless a table names another
run, every other figure here comes from release 1.0 (commit 0ebbe95,
whole sign-off run of the fresh-clone build), called release 1.0 below. That build is a fresh
clone of commit 688ae83 (RTL 8acaf7b) built by ``make views`` from an empty build folder; its
views were committed as 0ebbe95, and ``make signoff`` on the clone at 0ebbe95 ran the whole
sign-off (``signoff run signoff/hinterland_lwr.toml -j 8 --record``, 24 December 2026, about
05:56 to 06:27 UTC): ``SIGNOFF PASS`` with 30 checks passed. The run's report is
``build/signoff/hinterland_lwr/report.json`` of that build, which is not committed. Rows marked
DEF, GDS or LEF were read from the database, DEF and GDS after the ECO stage that the run judged
(``build/flow/eco``, database MD5 d58c5605) and from the abstract in ``build/flow/views``, with
short scripts that are not kept. Each topic has its own table with a column for the run, so that
a later run can replace the figures one table at a time.

The floorplan is that of the earlier signed-off run of commit a0ac9ad (RTL f04b2e3): the die,
the core, the pin positions, the supply straps and the SRAM positions of release 1.0 were
compared with the figures that this note gave for that run and are the same, and the abstract
LEF of release 1.0 is byte-identical to the one committed from the view run of b20cb34.

Release 1.2.2
-------------

Release 1.2.2 is release 1.2.1's RTL laid out again from synthesis, with an antenna diode beside
every SRAM input pin and every gate that an SRAM output drives (design review R28;
specification, Floorplan). What the chip sees of it:

- **Antennas inside the block.** Release 1.2.1's GDS had four net pieces at SRAM inputs over the
  kit's antenna ratio on Metal2 when the SRAMs' own metal and gates are counted, which
  ``check_antennas`` and sign-off's antenna check, reading the SRAMs' abstracts, did not see.
  Release 1.2.2 has 2,156 such diodes, and ``make antenna-gds`` on its ECO GDS finds no piece at
  an SRAM over 200; one piece at a gate of a standard-cell flop stands at 200.3 on Metal3, within
  the 220 that the fault report on release 1.2.1 lets stand in that count (README, Open).
- **Antennas across the block's edge.** The abstract LEF gives the block's pins no antenna
  areas (no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``), so the chip's ``check_antennas`` cannot
  judge a top-level wire into one of the block's inputs, or a top-level gate that one of its
  outputs drives. The chip places an antenna diode beside each such input pin and beside each
  gate that the block drives, or judges the merged GDS with an antenna deck that reads the
  block's inside; ``make antenna-gds`` (``flow/antenna_gds.sh``) runs the kit's deck in that form
  on any GDS and top cell.
- **Pins, outline and constraints: nothing.** The abstract LEF is byte for byte release 1.2.1's
  (and 1.1's), ``make lef-pins`` passes (155 pins), and the constraints are unchanged.
- **Timing at the ports** is that of 1.2.2's Liberty models in ``views/``, each read back against
  the flat timing in ``make signoff``. The clock arrives, at slow, at clk_core registers up to
  2.798 ns, clk_cfg registers up to 2.724 ns and clk_smp registers up to 2.287 ns from the
  ``clk_smp`` pin, and at the SRAM clock pins 2.298 to 2.405 ns (``make clock-report
  CLOCK_STAGE=eco``).
- **Power:** 35.431 mW over the window of sustained records and 23.253 mW over the whole workload
  run at typical; static IR drop 0.109% (1.311 mV).
- **Scan chains.** 8 chains of 403 to 448 flops between the same ports, 3,406 scan flops.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with one RTL change, laid out again from synthesis with release
1.2's flow. What the chip sees of it:

- **Register map: one bit's timing.** ``STATUS.BUSY`` stays 1 through ``rst_core_n`` while a
  record cut on the report port still has its offered beat or its closing beat to transfer, in
  the reset and after it; release 1.2 read 0 while the reset was in effect and 1 after it, so a
  host that waited for ``RUN`` = 0 and ``BUSY`` = 0 in the reset then had its table, kernel and
  ``SHIFT`` accesses refused after the release (``doc/interface.rst``, Report port; design
  review R27).
- **Pins, outline and constraints: nothing.** The abstract LEF is byte for byte release 1.2's
  (and 1.1's), ``make lef-pins`` passes (155 pins), and the constraints are unchanged.
- **Timing at the ports** is that of 1.2.1's Liberty models in ``views/``, each read back against
  the flat timing in ``make signoff``. The clock arrives, at slow, at clk_core registers 2.416 to
  2.762 ns, clk_cfg registers 2.390 to 2.693 ns, ``clk_core_o`` 2.671 ns and ``clk_cfg_o`` 2.558 ns
  from the ``clk_smp`` pin (``make clock-report CLOCK_STAGE=eco``).
- **Scan chains.** 8 chains of 403 to 448 flops between the same ports, 3,406 scan flops.
- **Power:** 35.381 mW over the window of sustained records and 23.207 mW over the whole workload
  run at typical; static IR drop 0.108% (1.300 mV).

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function (release 1.2 design note). The
register map, the report format with the correlation shift in bits [6:2] of the header beat
(``doc/interface.rst``, Report port; since release 1.1) and every cycle count are release 1.1's.
What the chip sees of the change:

- **Pins: nothing.** The outline (2,383.20 x 1,591.38 um) and every pin, signal and supply, keep
  release 1.1's layer, shape and position. ``make lef-pins`` compares 1.2's abstract with release
  1.1's (``views/1.1/hinterland_lwr.lef``): size, and each pin's direction, use, layers and
  shapes; ``make signoff`` runs it. On 1.2's abstract: pass, 155 pins equal, and the LEF is byte for byte 1.1's. At the floorplan of commit 25b8c99 a
  one-off script (not kept) compared every signal pin of the floorplan database with that LEF:
  153 of 153 the same layer and rectangle (congestion record, section "Release 1.2: the macros in
  two rows").
- **Constraints: none changed.** ``constraints/func.sdc``, ``constraints/shift.sdc`` and
  ``constraints/environment.sdc`` are release 1.1's, and so are the port budgets (Port budgets).
- **Timing at the ports** is that of 1.2's Liberty models, written by ``make views`` from 1.2's
  database, committed in ``views/`` (each read back against the flat timing in ``make signoff``).
  The figures in the sections below are release 1.0's where no table names release 1.2 or
  1.2.1; in release 1.2's fourth build the clock arrived, at slow, at clk_core registers 2.496 to 2.805 ns,
  clk_cfg registers 2.436 to 2.590 ns, ``clk_core_o`` 2.772 ns and ``clk_cfg_o`` 2.590 ns from the
  ``clk_smp`` pin (``make clock-report CLOCK_STAGE=eco`` on the fourth release build; release 1.1:
  ``clk_core`` at most 2.876 ns).
- **Macros inside the block.** The eight SRAMs stand in two rows (Halo and keep-outs). Nothing of
  this reaches the outline or the pins.
- **Spare cells** over the logic band (Spare cells below; ``doc/spares.rst`` gives the bound and
  the derivation, ``doc/spare_positions.rst`` the clusters, their places and their cells).
- **Scan chains.** Eight chains between the same ports, stitched again after detailed placement,
  domains mixed, with the spare flops on them: 8 chains of 403 to 450 flops, 3,406 scan flops
  (Scan).
- **Power:** 35.456 mW over the window of sustained records and 23.283 mW over the whole
  workload run at typical (release 1.1: 44.226 and 31.392 mW); static IR drop 0.107% (1.283 mV). The power-grid script (``flow/pdn.tcl``), ``flow/power_sources.tcl`` and the feed
  points (``signoff/power_sources.toml``) are unchanged since release 1.1 (``git diff v1.1``).
  Whether 1.2's TopMetal1 supply straps equal 1.1's is decided by ``make lef-pins`` on 1.2's
  abstract, which compares the supply pins too: they are equal.

Release 1.1's views, and what they change against release 1.0.1, are in the release history
(``doc/releases.rst``, Release 1.1).

Outline, pins and layers
------------------------

The block is a rectangle with its origin at the lower-left die corner. Every signal pin is a
0.72 x 0.2 um Metal3 shape on the die edge, spread evenly over the height of the logic band
between the two SRAM rows. The west edge carries the acquisition, laser-driver and test ports,
the east edge the host ports (``doc/interface.rst`` lists them). ``clk_smp`` sits on the band's
centre line, where the clock trunk starts.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - item
     - value
     - run
   * - die
     - 2,383.20 x 1,591.38 um (3,792,577 um2)
     - release 1.0
   * - core
     - 2,363.04 x 1,568.70 um, from (10.08, 11.34) to (2,373.12, 1,580.04) um
     - release 1.0; corners from the ECO database
   * - west pins
     - 35 on Metal3, y = 417.90 to 1,173.48 um, about 22 um apart; ``clk_smp`` at y = 795.90 um
     - release 1.0 (DEF, LEF)
   * - east pins
     - 118 on Metal3, y = 409.92 to 1,181.46 um, about 6.6 um apart
     - release 1.0 (DEF, LEF)
   * - supply pins
     - ``VDD`` and ``VSS`` on TopMetal1 straps (section Power)
     - release 1.0 (GDS, LEF)
   * - signal routing
     - Metal2 to Metal5; wire length 575,597 / 818,212 / 371,419 / 340,305 um on Metal2 / 3 /
       4 / 5, none on Metal1, TopMetal1 or TopMetal2. Of this, the 834 clock nets have 25,797 /
       48,014 / 22,344 / 40,302 um on Metal2 / 3 / 4 / 5
     - release 1.0; clock nets from the DEF
   * - supply routing
     - Metal1 rails, Metal5 straps, TopMetal1 straps; the SRAMs' own supply pins on Metal4
     - release 1.0 (DEF)
   * - TopMetal2
     - empty: no shape of the block on it, and none on TopVia2, in any cell
     - release 1.0 (GDS)

Halo and keep-outs
------------------

The chip places the block as a hard macro and routes nothing of its own inside the outline on
Metal1 to TopMetal1. The abstract LEF carries the obstructions for those layers. TopMetal2 above
the block is left to the chip's supply grid. No cell lies within 10.08 um of the west and east
die edges or within 11.34 um of the south and north edges. Only the pin shapes reach the edge,
and the chip's wires meet them on Metal3 from outside the outline.

Inside the block, every SRAM carries a 10 um placement halo, and the channels between the
macros of a row are blocked for cells down to the band edge, so that they carry only the power
grid. These keep-outs are the block's own and need nothing from the chip. From release 1.2 the
SRAMs stand in two rows of four, flush with the north and south core edges, pins towards the
logic band, and no macro stands in the band (specification, Floorplan). Lower-left corner of each
placed macro: x as the specification gives it for the floorplan of commit 25b8c99; y from the
floorplan's rule (``flow/floorplan.tcl``: the south row at the core's lower edge, 11.34 um; the
north row at the core's upper edge, 1,580.04 um, less the macro's height in the kit's LEF,
385.37 um for the two-port and 336.46 um for the single-port macros):

.. list-table::
   :header-rows: 1
   :widths: 24 36 24 16

   * - instance
     - macro
     - at (um), orientation
     - run
   * - ``u_mem_acc0``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - (10.08, 1,194.67), R0
     - floorplan of 25b8c99
   * - ``u_mem_xfa``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - (715.20, 1,243.58), R0
     - floorplan of 25b8c99
   * - ``u_mem_perm``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - (1,519.68, 1,243.58), R0
     - floorplan of 25b8c99
   * - ``u_mem_est0``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - (1,956.48, 1,243.58), R0
     - floorplan of 25b8c99
   * - ``u_mem_acc1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - (10.08, 11.34), MX
     - floorplan of 25b8c99
   * - ``u_mem_xfb``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - (715.20, 11.34), MX
     - floorplan of 25b8c99
   * - ``u_mem_corr``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - (1,519.68, 11.34), MX
     - floorplan of 25b8c99
   * - ``u_mem_est1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - (1,956.48, 11.34), MX
     - floorplan of 25b8c99

The logic band runs from y = 396.71 to 1,194.67 um. The release's own positions, read from its
database (the release build's ECO database): the same as above. Releases 1.0 to 1.1 stood ``u_mem_perm`` and ``u_mem_corr`` in the band, staggered;
their positions are in the integration notes of those commits.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 3.2 um wide, running from y = 11.12 um
to y = 1,580.26 um, one net every 37.8 um and each net at a pitch of 75.6 um. Nothing of the
block is drawn on TopMetal2. The chip's grid must supply horizontal TopMetal2 straps, one net
at a time, each net at a pitch of 100 um, joined by TopVia2 to every block strap of the same net
that it crosses. The block's static IR-drop figure rests on exactly those crossings, each taken
as one feed point, so the width of the chip's straps does not enter it:
``flow/power_sources.tcl`` places a feed point at each of them and writes
``signoff/power_sources.toml``, which sign-off reads as ideal supplies. A chip grid at another
pitch or offset, or the block placed mirrored in y, moves the feed points, and the drop must then
be computed again: set the pitch and offsets in ``flow/power_sources.tcl``, run ``make
power-sources`` and sign-off's ``ir`` check. The chip grid's own drop adds to the block's and
must be budgeted at chip level.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - item
     - value
     - run
   * - ``VDD`` straps on TopMetal1
     - 31, x = 65.88 + 75.6 k um (k = 0 to 30, last at 2,333.88 um)
     - release 1.0 (GDS, LEF)
   * - ``VSS`` straps on TopMetal1
     - 32, x = 28.08 + 75.6 k um (k = 0 to 31, last at 2,371.68 um)
     - release 1.0 (GDS, LEF)
   * - chip ``VDD`` straps on TopMetal2 assumed
     - centred at y = 25 + 100 k um from the block origin (k = 0 to 15)
     - ``flow/power_sources.tcl``
   * - chip ``VSS`` straps on TopMetal2 assumed
     - centred at y = 75 + 100 k um from the block origin (k = 0 to 15)
     - ``flow/power_sources.tcl``
   * - feed points
     - 496 on ``VDD``, 512 on ``VSS``, as for a0ac9ad
     - ``make power-sources`` of the release 1.0 build
   * - static IR drop, workload run, typical corner
     - ``VSS`` 0.088% (1.05 mV), ``VDD`` 0.092% (1.11 mV); limit 3% per rail
     - release 1.0
   * - power, ``workload`` bench run, func mode, typical corner
     - 31.39 mW: internal 24.88, switching 6.50, leakage 0.013; clock network 11.38, registers
       10.52, logic 3.27, SRAMs 6.22
     - release 1.0
   * - energy over the workload run
     - 29,363 nJ in 935,480 ns
     - release 1.0

The power figure takes its activity from a simulation without cell delays, so glitch power is
not counted.

Metal fill and density
----------------------

The block is not filled with metal fill. Its GDS holds the placed cells, the kit's SRAM layouts
and the routing, and its empty rows hold plain filler cells (``sg13g2_fill_*``), but no fill
shapes on any metal or via layer. The kit's density rules have not been run on the block. The
chip must add metal fill over the block with the chip's fill and check density there, keeping
TopMetal2 fill clear of the supply straps that the IR-drop figure assumes.

Clocks
------

``clk_smp`` is the 200 MHz ADC clock from the chip clock generator and the only functional clock
input. The block's constraints define it at the pin with no source latency: a budget against
``clk_smp`` counts from the clock edge as it reaches the block's registers, taken at the register
nearest their mean arrival. The chip should therefore deliver ``adc_data_i`` timed against a
``clk_smp`` edge that is late by the arrival below, or account for the difference in its own
budget.

The block divides ``clk_smp`` by clock gating: clk_core passes one ``clk_smp`` pulse in two and
clk_cfg one in four, so both are high for 2.5 ns only. The block forwards both:

- ``clk_cfg_o`` (50 MHz, high 2.5 ns of 20 ns) clocks the host bridge. It is taken from the
  clk_cfg tree at the east edge at the depth of the east port registers, so the bridge sees the
  clock that those registers see. The bridge must take ``reg_*`` and ``rpt_*`` on its rising
  edge and must accept a 2.5 ns high pulse.
- ``clk_core_o`` (100 MHz, high 2.5 ns of 10 ns) clocks the laser driver's chip register. It is
  taken from the clk_core tree at the west edge at the chip register's depth. The driver takes
  ``seq_chip_o`` on the rising edge of ``clk_core_o``.

A laser driver clocked by ``clk_smp`` alone cannot find the chip boundary, because the phase of
the block's divider is random after power-up and a signal that changes once per clk_core cycle
cannot be sampled unambiguously on every ``clk_smp`` edge with the budget below.

``scan_clk`` (25 MHz) is used only in scan shift with ``scan_mode`` = 1 (section Scan).

.. list-table:: Clock arrival from the ``clk_smp`` pin edge, ns
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - figure
     - slow
     - typical
     - fast
     - run
   * - ``clk_core_o`` at its pin (latency of the forwarded clock)
     - 2.804
     - 1.819
     - 1.269
     - clock report C
   * - ``clk_cfg_o`` at its pin
     - 2.762
     - 1.815
     - 1.285
     - clock report C
   * - ``clk_smp`` registers, mean (reference of the ``clk_smp`` budgets)
     - 2.373
     - 1.541
     - 1.076
     - release 1.0
   * - ``clk_smp`` registers, earliest to latest
     - 2.354 to 2.427
     - 1.528 to 1.581
     - 1.067 to 1.107
     - clock report C
   * - clk_core registers, latest
     - 2.875
     - 1.872
     - 1.322
     - clock report C
   * - clk_cfg registers, latest
     - 2.738
     - 1.765
     - 1.242
     - clock report C
   * - skew clk_smp / clk_core / clk_cfg (limit 0.6)
     - 0.073 / 0.462 / 0.354
     - 0.053 / 0.325 / 0.230
     - 0.040 / 0.259 / 0.186
     - clock report C
   * - cross-domain arrival difference, functional data pins (limit 0.6)
     - 0.378
     - 0.270
     - 0.211
     - clock report C
   * - ``scan_clk`` registers, mean (reference of every shift budget)
     - 2.726
     - 1.767
     - 1.228
     - release 1.0

Clock report C is ``make clock-report CLOCK_STAGE=eco`` on the database that release 1.0 judged,
as ``make signoff`` ran it in the release 1.0 clone (``runs/clock_report_eco.txt`` of that clone,
database MD5 d58c5605, commit 0ebbe95; the file committed in ``runs/`` is still that of a0ac9ad);
the section "Clock-tree report" below says how it measures. Every figure is the mean of the early
and late arrival with the 5% derates. Sign-off's clock check in release 1.0 found the clock slew
at most 116 ps at the typical corner (limit 150 ps).

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each goes only to a
two-stage synchroniser in its own clock. The constraints bound each from its pin to the first
stage by 5 ns and check no hold, so the chip needs no timing relation between a reset and any
clock, only a clean edge. A reset takes effect at the second edge of its clock after the input
falls, and ends at the second edge after it rises. The clocks must run through a reset, since
assertion and release are both clocked.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_core_n``
     - 4 clk_core cycles, 40 ns
     - Clears the record pipeline. A record on the report port is closed with an abort beat.
       Records in flight are gone, and ``DROPS`` and ``DECONV_DEPTH`` read 0. The other
       registers, the kernel and the table are kept. If ``CTRL.RUN`` is 1, a new record starts
       after release.
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles, 80 ns
     - Clears the register side and, through the block, the record pipeline. The registers
       return to their reset values (``CTRL.RUN`` = 0), so the host must load the kernel and
       ``SHIFT`` again. The permutation table is kept. The record on the report port is cut
       without a closing beat.

A shorter pulse may be missed. No order is required: either reset may be asserted at any time,
alone or with the other, and released in either order. At power-up both must be asserted with
``clk_smp`` running. The bench's reset runs (``reset_core``, ``reset_cfg``, ``reset_both``)
passed on the RTL and on the final netlist in release 1.0; ``doc/verification.rst`` gives
what they cover.

Port budgets
------------

The constraints of the functional mode (``constraints/func.sdc``) and of scan shift
(``constraints/shift.sdc``) time every clocked port against a clock at the block pin or at the
block's registers. Both read ``constraints/environment.sdc``: every input is driven by
``sg13g2_buf_4``, every output drives 10 fF, and cell and net delays are derated by 5% early
and late. Setup uncertainty is 0.15 ns on clk_smp, 0.30 ns on clk_core and ``clk_core_o``, 0.60
ns on clk_cfg and ``clk_cfg_o`` and 1.2 ns in shift; hold uncertainty is 0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 8 28 15 15

   * - ports
     - edge
     - timed against
     - max (ns)
     - min (ns)
   * - ``adc_data_i[11:0]``
     - west
     - ``clk_smp`` at the register nearest the mean arrival
     - input 2.0
     - input 0.2
   * - ``seq_chip_o``
     - west
     - ``clk_core_o`` at its pin
     - output 4.5
     - output 0.0
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in functional mode
     - west
     - ``clk_smp`` at the register nearest the mean arrival
     - 2.5
     - 0.0
   * - ``reg_req_i``, ``reg_we_i``, ``reg_addr_i``, ``reg_wdata_i``
     - east
     - ``clk_cfg_o`` at its pin
     - input 11.0
     - input 0.0
   * - ``reg_ack_o``, ``reg_err_o``, ``reg_rdata_o``
     - east
     - ``clk_cfg_o`` at its pin
     - output 11.0
     - output 0.0
   * - ``rpt_ready_i``
     - east
     - ``clk_cfg_o`` at its pin
     - input 10.0
     - input 0.0
   * - ``rpt_valid_o``, ``rpt_data_o``, ``rpt_last_o``, ``rpt_abort_o``
     - east
     - ``clk_cfg_o`` at its pin
     - output 10.0
     - output 0.0
   * - every clocked port in scan shift
     - both
     - ``scan_clk`` at the register nearest the mean arrival
     - 20.0
     - 0.0
   * - ``rst_core_n``, ``rst_cfg_n``
     - west, east
     - no clock: 5.0 ns from the pin to the synchroniser, hold not checked
     - 5.0
     -

The register port has the longer budget because the bridge sits at the die centre.

Results at the ports, from release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - figure
     - value
     - run
   * - worst setup, any path, func mode (``scan_in[6]`` to a correlator scan input)
     - +0.225 ns slow, +1.434 ns fast
     - release 1.0
   * - worst output setup, func mode (``scan_out[5]``)
     - +0.480 ns slow
     - release 1.0
   * - worst output hold, func mode (``reg_rdata_o[25]``)
     - +0.082 ns fast
     - release 1.0
   * - worst setup and hold, shift mode
     - +4.497 ns slow, +0.081 ns fast
     - release 1.0
   * - spread of the port registers' clock arrival, slow: clk_smp / clk_core / clk_cfg /
       scan_clk
     - 0.019 / 0.203 / 0.043 / 0.344 ns (limits 0.5 / 0.5 / 0.6 / 1.2)
     - release 1.0

Margin at functional endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup paths in functional mode at the slow corner end on scan stitches: a scan flop's
scan data input (``SCD``) or a ``scan_out`` port. In functional mode ``scan_en`` is 0, so these
paths carry no functional data, but they are timed, and no exception hides them. ``make
functional-paths`` (``flow/functional_paths.tcl``, also run by ``make signoff``) reports the worst
setup path of each clock among the functional endpoints only, skipping ``SCD``, ``SCE`` and
``scan_out`` in the choice; it is a report, not an exception. On the release 1.0 layout (the
rebuild of commit 1f2ac9c, whose stage outputs equal release 1.0's; ``runs/timing_functional_eco.txt``),
functional mode, slow corner, extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 42

   * - clock
     - worst, all endpoints
     - worst, functional
     - scan endpoints ahead
     - worst functional endpoint
   * - clk_smp
     - +0.480 ns
     - +2.043 ns
     - 9
     - ``u_capture/sample_pin[10]`` from ``adc_data_i[10]``
   * - clk_core
     - +0.225 ns
     - +0.382 ns
     - 1
     - ``u_deconvolver/forward_high_sum[25]``
   * - clk_cfg
     - +1.268 ns
     - +1.268 ns
     - 0
     - ``u_regs/reg_rdata_o[4]``
   * - clk_core_o
     - +4.551 ns
     - +4.551 ns
     - 0
     - ``seq_chip_o``
   * - clk_cfg_o
     - +7.075 ns
     - +7.075 ns
     - 0
     - ``reg_rdata_o[20]``

So the functional margin at slow is +0.382 ns on clk_core, inside the deconvolver; the
+0.225 ns of the whole run is the stitch from ``scan_in[6]`` to ``u_correlator/sum[0]``.

Scan
----

Every register is a scan flop on one of eight chains, ordered by placement. The chip holds the
mode pins static in each mode. Only two modes are timed: functional mode and shift.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - item
     - value
     - run
   * - chains and lengths
     - 8: chains 0 to 6 of 422 flops, chain 7 of 420 flops (3,374 scan flops)
     - ``make scan-flush`` on the ECO netlist of the release 1.0 build
   * - chains and lengths, release 1.2
     - 8, spare flops included: 438, 418, 433, 436, 449, 420, 403, 409 (3,406 scan flops)
     - ``make scan-flush`` on the ECO netlist of the release 1.2 build
   * - ``scan_clk``
     - 25 MHz (40 ns), shift only
     - ``constraints/shift.sdc``
   * - functional mode
     - ``scan_mode`` = 0, ``scan_en`` = 0; ``scan_clk`` unused
     - ``constraints/func.sdc``
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1; ``clk_smp`` may run, ``scan_clk`` clocks every
       register
     - ``constraints/shift.sdc``

Every register is on one of eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted
by ``scan_clk`` with ``scan_mode`` = 1 and ``scan_en`` = 1. No lockup latches are needed,
because all registers share the scan_clk tree in shift.

Shift mode holds the block's resets inactive, so the registers, the reset synchronisers among
them, keep the chains' contents when ``scan_mode`` falls. The chip leaves shift mode with
``rst_core_n`` and ``rst_cfg_n`` low and holds them for their minimum length after the fall of
``scan_mode`` (40 and 80 ns); the outputs are not specified until each reset has taken effect,
and the host loads the table again (specification, Test mode).

From release 1.2 the placement stage stitches the chains again from the placement, once after
global placement and once after detailed placement and repair, domains still mixed, each chain a
ring out from its west ``scan_in`` pin and back to its ``scan_out`` pin (``flow/scan_order.py``,
``flow/scan_stitch.tcl``; specification, Test mode, Scan chain order). ``make functional-paths``
measures every stitch from the previous scan flop or ``scan_in`` pin through buffers and fails
on one over 400 um. In the run of commit 9ab11bd the longest routed stitch was 363 um and the
chains held 404 to 443 flops (specification, Scan chain order); in the first release build the
longest routed stitch was 311.2 um and the chains held 403 to 449 flops, in the third and fourth
310.4 um and 403 to 450 flops.

In releases 1.0 to 1.1, the rest of this section, the chains were built in the placement stage
(``flow/place.tcl``) on the globally placed design by OpenROAD's ``execute_dft_plan`` with every clock domain mixed on a chain; their order is the
one that command gives, and the flow changes it only where a chain would end on the first stage
of a reset synchroniser. The stitches follow the placement: ``make functional-paths`` measures,
for each of the 3,374 scan data pins, the distance from its driving pin (x plus y), on the same
layout as above. The median is 25.4 um; 400 stitches span more than 50 um, 65 more than 200 um,
28 more than 400 um and 10 more than 800 um. The longest is 1,061 um (a deconvolver stitch), and
the one from the ``scan_in[6]`` port buffer to ``u_correlator/sum[0]`` spans 834 um, which makes
it the worst setup path of the functional mode. In shift mode these stitches have more than
4.4 ns of setup margin at the 40 ns ``scan_clk`` period.

Spare cells
-----------

From release 1.2 the block carries 32 clusters of spare cells over the logic band, 1,120 cells
and 13,296 um2 in all (release build of 8e580a4), fixed before global placement, so that a later
change of the block can be made in the metal layers alone (specification, Spare cells; the
derivation is in the spare cells note). A change of release 1.1's size finds its cells within
379.7 um of any point of the band (bound 400 um). The spares are inside the outline and change
nothing at the block's boundary: pins, LEF abstract, ports and constraints are as before. What the
chip sees of them:

- They count in the block's cell area and its leakage: 13,296 um2 of the 640,004 um2 that
  sign-off's placement check gives on the release database, where lvs, structure and equiv pass
  with them.
- Each cluster's flop is a scan flop on the chains and on the clock tree: clk_core, or clk_cfg
  for the clusters of the east column. The chains are stitched again after detailed placement
  (specification, Scan chain order), so each spare flop sits on the chain that passes it; in the
  fourth release build ``make scan-flush`` passes on the routed netlist (8 chains of 403 to 450
  flops, 3,406 scan flops).
- Every input is tied by a tie cell of its cluster and every output but the flop's is
  unconnected. The flops' clock pins load the tree in every mode; their data stay constant in
  functional mode and shift with the chain in shift mode.

The clusters, their places and their cells:

.. include:: spare_positions.rst

Hand-off views
--------------

``make views`` writes the views from the database that sign-off judges, the one after the ECO
stage (``build/flow/eco/hinterland_lwr.odb``), into ``build/flow/views``, and then reads every
view back (``make views-check``); a view that fails its read-back stops make. Each timing view is
written in an OpenROAD session of its own, one corner and one mode a session, because with
several corners loaded a model's arcs mix them. The LEF and the six Liberty models are also
committed in ``views/`` (``make views-copy`` refreshes them), and every whole sign-off run compares
them with the ones just built (``[[rebuilt]]`` in ``signoff/hinterland_lwr.toml``). In release 1.0
that check passed on the copies committed in 0ebbe95 (7 of 7 items: the LEF equal, no entry of a
model different). It was seen to fail, on the copies of commit b20cb34, with one figure of
``views/hinterland_lwr_func_fast.lib`` changed. Neither the LEF nor a model holds a date or a
path, and at b20cb34 two further runs of every session gave byte-identical copies.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - view
     - file in ``build/flow/views``
     - written by, and checked by
   * - layout abstract
     - ``hinterland_lwr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow functional session. Read back
       with the kit's technology and cell LEFs (``flow/views_check_lef.tcl``).
   * - netlist
     - ``hinterland_lwr.v``
     - The ECO folder's netlist, without fill cells, copied. No check of its own.
   * - layout
     - ``hinterland_lwr.gds``
     - The ECO folder's GDS, copied. Sign-off's DRC and LVS judge this file.
   * - parasitics
     - ``hinterland_lwr_CORNER.spef``
     - OpenRCX in the functional session of each corner. Read by the flat timing of the model
       read-back.
   * - constraints
     - ``hinterland_lwr_MODE_CORNER.sdc``
     - ``write_sdc`` of ``constraints/func.sdc`` or ``constraints/shift.sdc`` with the port
       budgets resolved against this layout's clock arrival, and the environment's driving cell
       appended. Read by the model read-back, which fails on a command that it cannot carry over.
   * - timing models
     - ``hinterland_lwr_MODE_CORNER.lib``
     - ``write_timing_model``, functional (``func``) and scan shift (``shift``) at the slow,
       typical and fast corners. Read back in OpenSTA against flat timing
       (``flow/views_check_flat.tcl``, ``flow/views_check_model.tcl``).
   * - clock-tree report
     - ``hinterland_lwr_clock_report.txt``
     - ``flow/clock_report.sh`` on the same database, as ``make clock-report CLOCK_STAGE=eco``
       writes ``runs/clock_report_eco.txt``, with the cross-domain arrival figures. It fails on a
       figure over its limit (Clock-tree report, below).

What the models assume
~~~~~~~~~~~~~~~~~~~~~~

- Inputs are ideal. The environment's ``set_driving_cell -lib_cell sg13g2_buf_4`` is held back
  while the model is written, because ``write_timing_model`` would count the clock port's driving
  cell into every arc. The chip's own drivers then add their delay at the block pin.
- Output arcs are tables over the load, from 1 fF to 1.2 pF. The block was signed off with
  10 fF on every output.
- Parasitics come from OpenRCX with the platform's ``rcx_patterns.rules``, each cut layer's
  resistance taken from the kit's technology LEF (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
  2.2 ohm, where the platform's ``setRC.tcl`` leaves a tenth), and the capacitance scaled by 1.12
  at slow, 1.0 at typical and 0.88 at fast, as sign-off scales it. In a trial session on the
  database of the view runs of b20cb34 and 3a84886 the slow SPEF came out the same with the
  platform's via values, apart from its date, since the extractor reads each via's resistance
  from the LEF's via definitions.
- Delays are nominal. ``write_timing_model`` leaves out ``set_timing_derate`` and clock
  uncertainty: in trial sessions on that database, every arc of the slow functional model
  came out the same with the SDC's derates of 0.95 and 1.05, with none, and with 0.80 and 1.20.
  The block's own derates cost about 5% of its clock
  insertion on each side of a check (0.12 ns at slow), and the chip must allow for them at the
  block's ports. The ``signed`` column of each read-back report gives the block's flat slack
  with derates and uncertainty, beside the model's.
- Every arc is related to the root clock port, ``clk_smp`` in the functional models and
  ``scan_clk`` in the shift models. ``write_timing_model`` gives arcs only for a clock whose
  source is a port, and the divided clocks start on the dividing gates, so the models are
  written with every register on the root clock, whose arrival through the open gates is the
  same. ``clk_core_o`` and ``clk_cfg_o`` are clocked outputs of the root clock: they rise on its
  rising edge and fall on its falling edge (the opposite-transition tables that the tool also
  writes change from run to run and are removed).
- The chip defines the forwarded clocks on the instance's output pins from ``clk_smp`` with the
  block's edges (``-edges {1 2 5}`` for ``clk_core_o``, ``-edges {1 2 9}`` for ``clk_cfg_o``),
  and gives the paths between a forwarded clock and ``clk_smp`` the divided clock's cycle, as the
  read-back does for the wrapper::

     set_multicycle_path 4 -setup -end -from [get_clocks clk_cfg_o] -to [get_clocks clk_smp]
     set_multicycle_path 3 -hold -end -from [get_clocks clk_cfg_o] -to [get_clocks clk_smp]
     set_multicycle_path 4 -setup -start -from [get_clocks clk_smp] -to [get_clocks clk_cfg_o]
     set_multicycle_path 3 -hold -start -from [get_clocks clk_smp] -to [get_clocks clk_cfg_o]

  and the same with 2 and 1 for ``clk_core_o``. In shift mode the forwarded clocks are
  ``scan_clk`` divided by one and need no multicycle path.
- A clock-to-output arc holds one value, the late one, which also serves hold at the chip. The
  model's register-to-output hold slack is up to 0.042 ns larger than the block's (slow corner,
  both modes, release 1.0).
- The reset inputs have setup arcs to ``clk_smp``. The chip times them as asynchronous inputs, as
  the block does (``set_max_delay`` 5 ns to the first synchroniser stage), and the read-back does
  not compare them.

Read-back
~~~~~~~~~

The LEF check reads the abstract in a fresh session with the kit's ``sg13g2_tech.lef`` and
``sg13g2_stdcell.lef``. It requires the outline of ``DIE_WIDTH`` x ``DIE_HEIGHT``, every signal
pin on Metal3 on the edge that the floorplan gives (``clk_smp``, ``adc_data_i``, ``seq_chip_o``,
``clk_core_o``, ``rst_core_n`` and ``scan_*`` west, ``clk_cfg_o``, ``rst_cfg_n``, ``reg_*`` and
``rpt_*`` east), obstructions on Metal1 to TopMetal1, ``VDD`` and ``VSS`` only on TopMetal1, and
nothing on TopMetal2. ``make views-check-lef CHECK_LEF=FILE`` runs it on any abstract. It was seen
to fail on a copy of the abstract with the pin of ``reg_req_i`` moved to the west edge and a
TopMetal2 obstruction added (``pin reg_req_i is not on the east edge``, ``obstruction on
TopMetal2``).

The model check runs two sessions for each mode and corner. The first times the block flat, the
ECO database with the views' SPEF and the mode's SDC, and writes each data port's worst setup and
hold slack, twice: with the SDC's derates and clock uncertainty (``signed``) and without them,
as the model is written, and in both without the driving cell. It also writes a wrapper, a top
with the block's ports and the model as its one instance. The second reads the model and the
wrapper in OpenSTA under the flat SDC's port constraints: the clocks on ports, the forwarded
clocks derived from the root clock with the multicycle paths above, each ``-reference_pin``
budget counted from the flat clock arrival at that pin, the loads and case analysis. Each port's
setup and hold slack in the wrapper must agree with the flat slack within 2% of the period of the
port's clock (0.1 ns for ``clk_smp``, 0.2 ns for ``clk_core_o``, 0.4 ns for ``clk_cfg_o``, 0.8 ns
for ``scan_clk``), and a port that is constrained on one side only fails. The report is
``build/flow/views/check/MODE_CORNER/report.txt``.

``make views-check-model CHECK_CORNER=C CHECK_MODE=M CHECK_MODEL=FILE`` reads any model against
the flat timing of any corner and mode. It was seen to fail on the slow functional model read as
the fast one, on 231 of 278 slack figures (``adc_data_i[0]`` hold -0.770 ns in the model against
0.325 ns flat), and on a model written as the stock flow writes it, with the divided clocks kept
and the driving cell counted, where the host and report ports, ``seq_chip_o`` and the scan ports
have no arc (252 of 278 slack figures, such as ``reg_req_i`` setup 7.767 ns flat against none).

Last results (release 1.0: ``make views`` on the fresh clone of 688ae83 with an empty build
folder, on the database after the ECO stage of RTL 8acaf7b, MD5 d58c5605; reports
``build/flow/views/check/MODE_CORNER/report.txt`` and ``build/flow/views/check/lef.txt`` of that
build). The LEF check passes (35 west pins, 118 east pins, 31 ``VDD`` and 32 ``VSS`` shapes on
TopMetal1, obstructions on Metal1 to TopMetal1, 0 failures), and all six model checks pass, each
on 278 slack figures, the setup and hold of 139 data ports (``reg_rdata_o[31:26]`` are constant
and unconstrained on both sides), with 0 failures. The largest difference between model and flat
slack is 0.049 ns at slow (``rpt_valid_o`` setup in shift mode; 0.048 ns on ``scan_out[4]`` setup
in functional mode), 0.032 ns at typical and 0.020 ns at fast. Worst slacks in ns, flat and
model, with the worst ``signed`` slack of the report (flat, with the SDC's derates and clock
uncertainty) in brackets:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode, corner
     - input-to-register setup
     - input-to-register hold
     - register-to-output setup
     - register-to-output hold
   * - func, slow
     - 0.961 / 0.961 (0.353)
     - 0.486 / 0.486 (0.197)
     - 0.719 / 0.672 (0.480)
     - 0.429 / 0.458 (0.323)
   * - func, typical
     - 1.586 / 1.586 (1.089)
     - 0.382 / 0.382 (0.176)
     - 1.358 / 1.327 (1.151)
     - 0.262 / 0.279 (0.174)
   * - func, fast
     - 1.906 / 1.906 (1.472)
     - 0.286 / 0.286 (0.103)
     - 1.738 / 1.719 (1.550)
     - 0.171 / 0.183 (0.082)
   * - shift, slow
     - 14.640 / 14.640 (12.928)
     - 0.611 / 0.611 (0.306)
     - 18.543 / 18.497 (17.271)
     - 0.493 / 0.534 (0.418)
   * - shift, typical
     - 16.786 / 16.786 (15.266)
     - 0.387 / 0.387 (0.155)
     - 19.072 / 19.041 (17.826)
     - 0.305 / 0.330 (0.240)
   * - shift, fast
     - 17.951 / 17.951 (16.535)
     - 0.227 / 0.227 (0.049)
     - 19.382 / 19.362 (18.151)
     - 0.196 / 0.213 (0.137)

The worst input-to-register setup in functional mode is on ``scan_in``, whose budget is set
against ``clk_smp`` whatever domain the chain starts in, and the worst hold on ``adc_data_i[3]``
at slow and typical and on ``scan_in[5]`` at fast. In shift mode the worst input-to-register
setup is on ``rpt_ready_i``, and the worst hold on ``adc_data_i[3]`` at slow and on
``reg_wdata_i[17]`` at typical and fast. The clock-tree report in the views folder passes at
every corner and equals the release 1.0 clone's ``runs/clock_report_eco.txt`` (clock report C of
the section Clocks) below its two header lines; the headers give the same database MD5, and
name commit 688ae83 and 0ebbe95, at which each was written. The largest cross-domain arrival
difference is 0.378 ns at slow on functional data pins (limit 0.6 ns).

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

Last results, on the release 1.0 build (RTL 8acaf7b): ``make clock-report CLOCK_STAGE=eco``, run
by ``make signoff`` in the release 1.0 clone at 0ebbe95 (database after the ECO stage, which
sign-off judged, MD5 d58c5605, extracted parasitics), and ``make clock-report CLOCK_STAGE=cts``
with ``CLOCK_DB`` set to that build's tree database (MD5 ee80f70f, placement parasitics), run
from a separate checkout of 0ebbe95 with its own work folder after the release build's sign-off.
Neither report is committed; ``runs/clock_report_cts.txt`` and ``runs/clock_report_eco.txt``
still hold those of a0ac9ad (MD5 bfe3b3da and 9e15d2fd). Every figure passes at every corner.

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
     - 2.253
     - 2.427
     - 1.581
     - 1.107
     - 2.7
   * - insertion to clk_core registers, max
     - 2.648
     - 2.875
     - 1.872
     - 1.322
     - 3.0
   * - insertion to clk_cfg registers, max
     - 2.487
     - 2.738
     - 1.765
     - 1.242
     - 3.0
   * - insertion to SRAM clock pins, max
     - 2.335
     - 2.625
     - 1.726
     - 1.218
     - 3.0
   * - insertion to ``clk_core_o`` / ``clk_cfg_o``
     - 2.584 / 2.475
     - 2.804 / 2.762
     - 1.819 / 1.815
     - 1.269 / 1.285
     - none
   * - SRAM clock advance on the wrapper's registers, min to max
     - 0.133 to 0.198
     - 0.120 to 0.204
     - shown
     - shown
     - 0.1 to 0.3 (slow)
   * - skew clk_smp / clk_core / clk_cfg
     - 0.131 / 0.477 / 0.283
     - 0.073 / 0.462 / 0.354
     - 0.053 / 0.325 / 0.230
     - 0.040 / 0.259 / 0.186
     - 0.6
   * - cross-domain arrival difference, functional / scan data
     - 0.289 / 0.424
     - 0.378 / 0.327
     - 0.270 / 0.226
     - 0.211 / 0.165
     - 0.6

The plan's design figures (Clocks) are 2.0 to 2.6 ns of insertion, 0.4 ns of skew and 0.3 ns of
cross-domain difference: after the ECO stage the clk_core and clk_cfg registers reach 2.875 and
2.738 ns and the SRAM clock pins 2.625 ns, the clk_core skew is 0.462 ns, and the largest
cross-domain difference is 0.378 ns on functional data pins (from ``u_regs/run_o`` to
``u_accumulator/pipe_handover[0]``) and 0.327 ns on scan data pins, over those figures and within
the limits. The latest clk_core register at slow is ``u_deconvolver/forward_high[0][53]``, in the
deconvolver's tree, which drives 1,523 clock pins in the ECO database (counted through its
buffers from the deconvolver's clock gate).

Earlier structure, for the record: the trunk of four ``sg13g2_buf_8``, unit gates at their
registers and clock nets estimated as Metal2 gave 3.63 to 3.79 ns at slow on the routed
database (commit 106bd81), every insertion limit missed. The changes of the tree stage
(specification, Clocks) took it to the figures above.

What was not checked
--------------------

Release 1.0 passed every check it ran, and so did the ``--release`` run of the same build
(``make release``, 31 checks passed). These were not checked, each for the reason given;
``doc/verification.rst`` (What was not checked) has the detail.

- Metal density: no run checked the kit's density rules, because the block carries no metal
  fill (section Metal fill and density). The chip checks density after its own fill.
- The kit's extra DRC rules in the release run: the ``--release`` run of release 1.0 ran 590
  rules and left out the extra ones, as sign-off does for a release of over 10,000 cells. The
  whole run of release 1.0 ran all 862 rules, the extra ones included, on the same GDS, with no
  marker.
- The inside of the SRAMs: DRC and LVS take the three SRAM macros as black boxes. Their pins,
  and spacing and shorts to their metal, are checked; their own layout and netlist are the
  kit's.
- Equivalence of 76 registers: the RTL-to-netlist check proved 3,288 of 3,364 registers' next
  states; 76 adder bits of the deconvolver rest on 64 random runs of 20,000 cycles.
- SRAM models at the fast corner: the kit's fast SRAM models are at -55 C, the cells' at -40 C,
  so every fast-corner figure at an SRAM pin is an estimate. This includes the thinnest margin,
  hold +0.068 ns at ``u_mem_acc1/u_macro/B_DIN[31]`` (func mode, fast corner, release 1.0).
- Scan capture: only functional mode and shift are constrained. A capture cycle with
  ``scan_mode`` = 1 and ``scan_en`` = 0 is not timed.
- Power integrity beyond the static drop: the IR-drop figure is static, with ideal supplies at
  the feed points above, and current density is not judged.
