Release 1.1: the correlation shift in the header beat
=====================================================

Release 1.1 puts the correlation shift with which a record was computed into bits [6:2] of its
header beat, so that a record can be scaled downstream of the bridge without a register read.
Bit 7 stays 0, and nothing else at the ports or in the register map changes. Release 1.0.1 is
frozen: its RTL, model, cases, bench, constraints and stage scripts stay as they are, and make
still rebuilds its database. The change is a functional ECO on that database, and this note is
its plan, written before the ECO's release run.

The change
----------

The RTL change is ``eco/rtl.patch``. The report unit gets an input ``shift_i``, which the top
level connects to the SHIFT register output that the correlator already reads, and the header
word becomes ``{MARKER, record, 1'b0, shift_i, flags}``. The model, the cases and the testbench
follow in ``eco/model.patch`` and ``eco/tb.patch``. ``make eco-1.1-source`` applies the patches
to a copy under ``build/eco_1_1/src``, remakes that copy's cases with its model and writes its
``design.json``.

Why the header carries the shift that the correlator used
---------------------------------------------------------

The header reads the clk_cfg register directly, one clk_core cycle after ``header_write``
selects it, so the field is correct only if SHIFT cannot change between the correlator's out-gather
and the header. The RTL of release 1.0.1 was read for that (``lwr_regs.sv``, ``lwr_correlator.sv``,
``lwr_deconvolver.sv``, ``lwr_report.sv``), and the bench run ``reset_cfg`` of release 1.1 tests the
last case:

- A write of SHIFT is refused (``reg_err_o``, no effect) unless ``CTRL.RUN`` is 0 and the
  registered ``STATUS.BUSY`` is 0. BUSY is the OR of the four units' busy flags.
- The flags hand over on one clk_core edge, so their OR stays high from the accumulator's full
  bank to the last beat of the report. The correlator is busy through its out-gather, the only
  pass that reads ``shift_i``. On the edge that ends the out-gather it sets ``corr_full``, which
  keeps the deconvolver busy until it sets ``est_full`` on the edge that ends its last
  iteration. The report unit writes the header five clk_core cycles after ``est_full`` rises,
  and ``est_full`` falls only with the last data word.
- A record starts only from a ``CTRL.RUN`` write, which is a separate register access. A SHIFT
  write therefore never lands while a record is between the out-gather and its header.
- ``rst_cfg_n`` resets SHIFT to 8 on the clk_cfg edge at which it takes effect. The clk_core
  copy of the reset takes effect one clk_core edge later. In that one clk_core cycle the
  correlator's scaling register and the report FIFO can load values made with SHIFT = 8. The
  record is aborted at the next edge: the FIFO pointers clear, ``rpt_valid_o`` is already 0, and
  a record cut by ``rst_cfg_n`` gets no closing beat. The CORR word that the correlator writes in
  that cycle still comes from the previous shift, and the write after it is cut by the reset of
  the memory wrapper's request flop. So no beat built with the reset value of a record computed
  with another shift ever reaches the port.

The specification (Report unit) states the result. The bench checks the field in every header of
every run, with the value it last wrote to SHIFT, or 8 after ``rst_cfg_n``.

Registers and cells
-------------------

The change alters the next state of the report FIFO's header bits [6:2] in each of its four
entries: the 20 registers ``u_report/fifo_data_q[0..3][2..6]``. In release 1.0.1, bits [7:2] of
the header are constant 0, so synthesis wrote these bits' data as ``er_rdata & !header_write``.
The new data is a multiplexer between ``shift_i`` and the read data. No register is added or
removed, so the scan chains and the clock tree stay as they are.

The cells come from the patched copy's synthesis. ``flow/eco_cones.py`` compares that synthesis
with release 1.0.1's, cone by cone. It evaluates every register input on 256 random patterns of
the registers, ports and macro outputs, and stops unless the registers whose input function
changed are exactly the 20 above. For each changed cone it then builds the new gates in the
routed database. Any gate whose function an existing net already computes is left out, and the
cell functions come from the kit's Liberty. Old gates that no longer drive anything are removed.
Where release 1.0.1's repair split a net into a buffer tree, a new gate's input joins the tree's
net nearest the changed registers that has fewer than eight loads. Where no net of the tree has
room, the gate that drives it is made again for the new cone. Joined at the root, the FIFO's
write-enable decodes reached a fanout of 16 against the kit's limit of 8, and with the first rule
alone, 9 on four pins; the decode ``nor3`` is now made again once.

A trial of the stages on the release 1.0.1 database gave the following estimates:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - cells added
     - 36: 15 ``mux2_1``, 10 ``nand2_1``, 10 ``o21ai_1``, 1 ``nor3_1`` (prefix ``eco11_``)
   * - cells removed
     - 35: 10 ``mux2_1``, 10 ``nand2_1``, 5 ``nor2b_1``, 10 ``o21ai_1``
   * - nets whose pins change
     - 91, among them ``shift[4:0]``, ``est0_rdata[6:2]`` and the FIFO write enables
   * - placement
     - beside the report FIFO, x 2,043 to 2,288 um, y 491 to 809 um. The new cells are
       legalised with every start cell locked.

The new path
------------

The SHIFT register (``u_regs/shift_o``, near x 1,460 um, y 800 um) now also feeds the report FIFO
(near x 2,070 to 2,190 um, y 510 to 540 um), a clk_cfg to clk_core path. Like every path
between the domains, it is timed as a synchronous single-cycle path with a 10 ns budget. The
correlator already reads the same register over a path of the same kind. The trial's estimates,
with the changed nets estimated by placement and calibrated to extraction:

.. list-table::
   :header-rows: 1

   * - path
     - slow setup
     - fast hold
   * - SHIFT register to the FIFO header bits
     - +6.50 ns
     - +0.606 ns
   * - any path into the 20 changed registers
     - +5.04 ns
     - +0.247 ns

No path needs repair. The hold stage still lists any of the 20 data inputs below the 0.08 ns
margin of the release's ECO rounds, and the route stage puts a delay cell at each. Nothing else
is repaired, and the slew, capacitance and fanout check after placement stops the stage on any
violation. The fanout check was seen to fail on the placed database with three extra loads on the
decode net ``u_report/_0389_`` (fanout 11 against 8).

How it is built
---------------

``make eco-1.1`` runs these stages on ``build/flow/eco/hinterland_lwr.odb``:

#. ``eco11_synth``: the patched copy's synthesis, with the same configuration.
#. ``eco11_cones``: the cone transfer and sweep above.
#. ``eco11_place``: the changed nets lose their wires, and the new cells are legalised with
   every start cell locked. The global router then guides the nets without wires, and setup,
   slew, capacitance and fanout are checked at the slow corner.
#. ``eco11_hold``: hold at the fast corner on the changed registers.
#. ``eco11_route``: any hold delay cells, then the detailed route of the nets without wires,
   with every other wire kept, then antenna check, fill and views.
#. ``eco11_gds``, followed by the routed timing of both modes at three corners.

Two tool traps shaped the stages. The place stage writes its database before it extracts,
because extraction stores the routed wires again in a form that the detailed router reads as
diagonal segments (DRT-1010) and stops on. In the trial, a database written after extraction
stopped the router on 41 nets, and then on 35 others. The global router also runs in full, not
in its incremental mode. Started in a session that had not routed globally, the incremental mode
gave the new nets no guides, so the detailed router left 37 nets open without a message. Run in
full, it guided only the nets without wires, in 3 s with no overflow. The route stage now
fails if any signal net is left without wires, and that check failed once with 12 open nets.

ECO targets
-----------

These bounds were set from the trial before the release run, and stand in the ECO's sign-off
configuration as goals on the ``frozen`` figures:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - 36
     - the cone cells. A hold delay cell would exceed the bound, and none is expected.
   * - ``cells_removed``
     - 35
     - the old cones' cells, named in the configuration's ``except`` list
   * - ``cells_resized``
     - 0
     - nothing is repaired
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``nets_rerouted``
     - 160
     - 91 nets lose their wires. The detailed router also rips up and routes again the
       neighbouring nets of its repairs: 61 in the last trial, which gave 152.

The bound on ``nets_rerouted`` was first set to 124, from a trial in which 37 new nets had been
left without wires, so that the router touched fewer nets than a complete route does. The
corrected trial's sign-off run measured 152 and failed that goal. The bound was raised to 160
before the release run, which was restarted from a fresh clone for it. The other four bounds are
those of the first plan, except that ``cells_added`` rose from 35 to 36 for the remade decode
gate.

Besides these, the ECO's configuration keeps the ports, pins, pin order, outline, clock tree and
placement of release 1.0.1, and every limit of the specification applies unchanged.
