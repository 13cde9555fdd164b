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

``make views`` writes the views from the database that sign-off judges, the one after the ECO
stage (``build/flow/eco/hinterland_lwr.odb``), into ``build/flow/views``, and then reads every
view back (``make views-check``); a view that fails its read-back stops make. Each timing view is
written in an OpenROAD session of its own, one corner and one mode a session, because with
several corners loaded a model's arcs mix them. The LEF and the six Liberty models are also
committed in ``views/`` (``make views-copy`` refreshes them), and every whole sign-off run compares
them with the ones just built (``[[rebuilt]]`` in ``signoff/hinterland_lwr.toml``). That check
passed on the copies of commit b20cb34 (``signoff run --only rebuilt``, 7 of 7 items) and was seen
to fail with one figure of ``views/hinterland_lwr_func_fast.lib`` changed. Neither the LEF nor a
model holds a date or a path, and two further runs of every session gave byte-identical copies.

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
  at slow, 1.0 at typical and 0.88 at fast, as sign-off scales it. In a trial session on the same
  database the slow SPEF came out the same with the platform's via values, apart from its date,
  since the extractor reads each via's resistance from the LEF's via definitions.
- Delays are nominal. ``write_timing_model`` leaves out ``set_timing_derate`` and clock
  uncertainty: in trial sessions on the same database, every arc of the slow functional model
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
  model's register-to-output hold slack is up to 0.041 ns larger than the block's (shift, slow).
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

Last results (``make views`` at commits b20cb34 and 3a84886, which gave byte-identical views and
the same figures, on the database after the ECO stage of RTL f04b2e3): the LEF check and all six model checks pass, each on 278 slack figures, the setup and
hold of 139 data ports (``reg_rdata_o[31:26]`` are constant and unconstrained on both sides).
The largest difference between model and flat slack is 0.056 ns (``scan_out[0]`` setup at slow,
in both modes), 0.035 ns at typical and 0.022 ns at fast. Worst slacks in ns, flat and model,
with the signed-off flat slack in brackets:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode, corner
     - input-to-register setup
     - input-to-register hold
     - register-to-output setup
     - register-to-output hold
   * - func, slow
     - 1.180 / 1.180 (0.589)
     - 0.483 / 0.483 (0.196)
     - 0.835 / 0.787 (0.602)
     - 0.356 / 0.384 (0.253)
   * - func, typical
     - 1.717 / 1.717 (1.227)
     - 0.381 / 0.381 (0.178)
     - 1.424 / 1.394 (1.220)
     - 0.229 / 0.246 (0.143)
   * - func, fast
     - 1.985 / 1.985 (1.556)
     - 0.269 / 0.269 (0.087)
     - 1.769 / 1.750 (1.582)
     - 0.156 / 0.167 (0.068)
   * - shift, slow
     - 14.855 / 14.855 (13.156)
     - 0.607 / 0.607 (0.304)
     - 18.659 / 18.611 (17.392)
     - 0.462 / 0.502 (0.388)
   * - shift, typical
     - 16.899 / 16.899 (15.387)
     - 0.388 / 0.388 (0.174)
     - 19.131 / 19.101 (17.888)
     - 0.312 / 0.337 (0.247)
   * - shift, fast
     - 18.023 / 18.023 (16.612)
     - 0.238 / 0.238 (0.060)
     - 19.405 / 19.386 (18.175)
     - 0.234 / 0.251 (0.172)

The worst input-to-register setup in functional mode is on ``scan_in``, whose budget is set
against ``clk_smp`` whatever domain the chain starts in, and the worst hold on ``adc_data_i``
(``scan_in[5]`` at fast). The clock-tree report in the views folder passes at every corner and
equals ``runs/clock_report_eco.txt`` below its header, with the largest cross-domain arrival
difference 0.365 ns at slow on functional data pins (limit 0.6 ns).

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
