hinterland-lwr interface
========================

This document gives what is seen at the block's ports and registers, in enough detail to verify
the block from outside. Units, numbers and clocks are in the specification (``doc/spec.rst``).

Ports
-----

.. list-table:: West edge
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - 200 MHz ADC clock, the root of every functional clock
   * - ``adc_data_i``
     - in
     - 12
     - clk_smp
     - ADC sample, unsigned
   * - ``seq_chip_o``
     - out
     - 1
     - clk_core
     - m-sequence chip to the laser driver, 0 while stopped
   * - ``clk_core_o``
     - out
     - 1
     -
     - clk_core forwarded to the laser driver, which takes ``seq_chip_o`` on its rising edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - clk_core domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk and opens every clock gate; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - chain outputs

.. list-table:: East edge
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_cfg_o``
     - out
     - 1
     -
     - clk_cfg forwarded to the host bridge, high 2.5 ns of 20 ns
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - clk_cfg domain reset, active low
   * - ``reg_req_i``
     - in
     - 1
     - clk_cfg
     - register request
   * - ``reg_we_i``
     - in
     - 1
     - clk_cfg
     - 1 for a write
   * - ``reg_addr_i``
     - in
     - 12
     - clk_cfg
     - word address
   * - ``reg_wdata_i``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``reg_ack_o``
     - out
     - 1
     - clk_cfg
     - one-cycle acknowledgement
   * - ``reg_err_o``
     - out
     - 1
     - clk_cfg
     - error response, valid with ``reg_ack_o``
   * - ``reg_rdata_o``
     - out
     - 32
     - clk_cfg
     - read data, valid with ``reg_ack_o``
   * - ``rpt_valid_o``
     - out
     - 1
     - clk_cfg
     - report beat offered
   * - ``rpt_ready_i``
     - in
     - 1
     - clk_cfg
     - report beat accepted
   * - ``rpt_data_o``
     - out
     - 32
     - clk_cfg
     - report beat
   * - ``rpt_last_o``
     - out
     - 1
     - clk_cfg
     - last beat of a record
   * - ``rpt_abort_o``
     - out
     - 1
     - clk_cfg
     - with ``rpt_last_o``: the record was cut by ``rst_core_n``

Every output comes from a register at the pins, and every input but ``rpt_ready_i`` is
registered at the pins. ``rpt_ready_i`` enables the report port's output and skid registers
through one mux level, so that a beat can be offered in every cycle. ``clk_cfg_o`` and
``clk_core_o`` are taken from their trees at the depth of the port registers.

Register port
-------------

A transfer starts when ``reg_req_i`` is high at a clk_cfg edge while the port is idle. The host
holds ``reg_req_i``, ``reg_we_i``, ``reg_addr_i`` and ``reg_wdata_i`` until it sees
``reg_ack_o``. The block answers with ``reg_ack_o`` high for exactly one cycle, with
``reg_err_o`` and ``reg_rdata_o`` valid in that cycle: ``reg_ack_o`` is sampled high at the 2nd
to the 12th clk_cfg edge after the edge that first samples ``reg_req_i``. A request held through
the end of ``rst_cfg_n`` is first sampled at the clk_cfg edge after the one at which the reset
ends. The host lowers ``reg_req_i``, or presents the next request, in the cycle after the
acknowledgement; the block never takes the request of that cycle as a new one. ``reg_rdata_o``
is 0 for a write and for an error, and ``reg_err_o`` is 0 outside an acknowledgement. An
access with an error has no effect.

A request is answered with an error when its address is not in the map, when it writes a
read-only register, when it accesses the table, the kernel or ``SHIFT`` while the ranger is not
stopped and idle, and when it needs clk_core state while ``rst_core_n`` is in effect. The
ranger is stopped and idle when ``CTRL.RUN`` is 0 and ``STATUS.BUSY`` is 0.

.. list-table:: Register map (word addresses)
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: 1 runs records, 0 stops at once
   * - 0x001
     - ``STATUS``
     - RO
     -
     - [0] ``RUNNING``: the sequence is sent, from one clk_core cycle before the first chip.
       [1] ``BUSY``: the sequence is sent, or a record is in the accumulator, correlator,
       deconvolver or report. [2] ``CORE_RESET``: the clk_core side is in reset.
   * - 0x002
     - ``SHIFT``
     - RW, idle
     - 8
     - [4:0] correlation shift
   * - 0x003
     - ``RECORDS``
     - RO
     - 0
     - [15:0] complete records sent on the report port, wrapping
   * - 0x004
     - ``DROPS``
     - RO, core
     - 0
     - [15:0] records dropped by the accumulator, wrapping
   * - 0x005
     - ``DECONV_DEPTH``
     - RO, core
     - 0
     - [7:0] cycles from the read of estimate word 0 to the write of the next estimate's word 0,
       measured in the last iteration: ``22 + KERNEL_TAPS + (KERNEL_TAPS mod 2)``, 28 at 5 taps
       (specification, Deconvolver)
   * - 0x040 + t
     - ``KERNEL[t]``
     - RW, idle
     - 0
     - [15:0] tap ``t`` of ``KERNEL_TAPS``, Q1.15. Addresses from ``0x040 + KERNEL_TAPS`` to
       0x047 are not in the map.
   * - 0x400 + k
     - ``TABLE[k]``
     - RW, idle, core
     -
     - [9:0] ``in`` index, [25:16] ``out`` index

"core" marks an access that needs clk_core state; "idle" marks one that needs the ranger
stopped and idle. Reads of unused fields return 0. The table is kept through both resets.
``SHIFT`` and ``KERNEL`` are clk_cfg registers and return to their reset values with
``rst_cfg_n``, so the host loads the kernel after that reset.

Writing ``CTRL.RUN`` from 0 to 1 is record start, at the acknowledgement. Writing 1 while it is
1, or 0 while it is 0, changes nothing. Clearing it stops the sequence at once and discards the
partial record; completed records drain to the report port.

Report port
-----------

A beat is transferred at a clk_cfg edge where ``rpt_valid_o`` and ``rpt_ready_i`` are both high.
Once offered, a beat stays offered with the same data, ``rpt_last_o`` and ``rpt_abort_o`` until
it is transferred. The port is a skid buffer, so the block may offer a beat whatever
``rpt_ready_i`` was, and with ``rpt_ready_i`` high it sends one beat a cycle.

A record is one header beat and 1,023 data beats. ``rpt_last_o`` is 1 on the last data beat and
``rpt_abort_o`` is 0.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [31:24]
     - marker, 0xA5
   * - [23:8]
     - record number since record start, counting dropped records
   * - [7]
     - 0
   * - [6:2]
     - ``SHIFT`` with which the record was computed (release 1.1); 0 in releases 1.0 and 1.0.1
   * - [1]
     - deconvolution flag: an estimate of some iteration exceeded 65535 and was limited to it
   * - [0]
     - correlation flag: a correlation value exceeded 65535 and was limited to it

Data beat ``j`` (``j = 0 .. 1022``) carries bin ``2j`` in [15:0] and bin ``2j + 1`` in [31:16]
of the final estimate.

When ``rst_core_n`` takes effect while a record is on the port, the beat on the port just after
the clk_core edge at which the reset takes effect stays offered until it is transferred, and any
beat held in the skid buffer is discarded. If the transferred beat was the record's last, the
record is complete. Otherwise the block then offers one closing beat with data 0,
``rpt_last_o`` = 1 and ``rpt_abort_o`` = 1, and the record is aborted. ``STATUS.BUSY`` stays 1
until the closing beat, or the offered last beat, is transferred, also while ``rst_core_n`` is
in effect. A record that has not started on the port when the reset takes effect is never sent.
While ``rst_cfg_n`` is in effect ``rpt_valid_o`` is 0, and a record cut by it gets no closing
beat.

Where requests meet
-------------------

These are all the places where two requests can meet on one register, memory port or record in
the RTL, with the outcome, or the statement that the order is free, and the bench run that checks
it. Edge numbers count clk_core edges from the last edge before a reset input falls or rises
(``fall`` and ``rise``). "every run" means a checker that is on in every bench run (verification
plan, Checkers).

.. list-table:: Register port and registers
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - checked by
   * - a new request presented in the cycle after an acknowledgement
     - not taken in that cycle; the held request is taken when the port is idle and answered
       once
     - every run: the host presents its next request in that cycle, and a second
       acknowledgement or one without a request fails
   * - write of ``CTRL.RUN`` equal to its value (1 while running, 0 while stopped)
     - no change
     - ``registers``
   * - table, kernel or ``SHIFT`` read or write while ``CTRL.RUN`` is 1 or ``STATUS.BUSY`` is 1
     - error response, no effect; the record uses the table, kernel and shift it started with
     - ``registers`` (running and during the drain)
   * - ``STATUS`` read while the ranger changes state
     - order free: the state just before the clk_cfg edge that launches the acknowledgement
     - not checked at a change; ``registers`` and ``wait_idle`` read it in steady states
   * - ``RECORDS`` read in the cycle a record completes on the report port
     - order free: the count before or after that record; a read returns a count between those
       at its request and at its acknowledgement
     - ``drops``: about 6,700 reads of ``RECORDS`` while records complete, each within those
       bounds
   * - ``DROPS`` read in the cycle the accumulator drops a record
     - order free: the count before or after the drop; it never falls between resets
     - ``drops``: about 6,700 reads of ``DROPS`` while records drop, none below the one before
   * - ``DECONV_DEPTH`` read in the cycle the last iteration writes it
     - order free: the old or the new depth
     - not checked at the write; ``registers`` reads it while running and checks it afterwards

.. list-table:: Record start and stop
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - checked by
   * - write clearing ``CTRL.RUN`` mid-record
     - the sequence stops at the next clk_core edge, the partial record is discarded, completed
       records drain
     - ``stop_start``
   * - write clearing ``CTRL.RUN`` near the end of a record
     - the record is complete, drains and is reported exactly when its last chip was sent,
       which is when the acknowledgement is launched at or after the edge that shows that chip
     - ``stop_start``: acknowledgement 2 edges before, at and 2 edges after that edge (odd
       offsets cannot occur, as ``RUN`` changes on clk_cfg edges)
   * - write setting ``CTRL.RUN`` during a drain
     - a new record starts with the normal latency; its numbers start at 0
     - ``stop_start``
   * - write setting ``CTRL.RUN`` while ``rst_core_n`` is in effect, or while the clk_core copy
       of ``rst_cfg_n`` still is
     - error response, ``CTRL.RUN`` stays 0, no record starts
     - ``reset_core`` (held reset), all reset runs (``RUN`` in the first cycle after the release)
   * - write setting ``CTRL.RUN`` and ``rst_core_n`` alone
     - error response exactly when the acknowledgement is launched at an edge from ``fall`` + 3
       to ``rise`` + 3; otherwise ``CTRL.RUN`` is 1 and the sequence runs after the release.
       No first chip while the reset is in effect
     - ``reset_core``: reset falling in each of 24 clk_smp cycles from the request
   * - write setting ``CTRL.RUN`` and ``rst_cfg_n``
     - answered or not; ``CTRL.RUN`` is 0 after the reset and no chip follows once the reset
       has taken effect
     - ``reset_cfg``, ``reset_both``: 24 clk_smp cycles as above
   * - ``rst_core_n`` while ``CTRL.RUN`` is 1
     - the record in flight is gone; the ranger starts again after the release with record 0
     - ``reset_core``
   * - ``rst_cfg_n`` while the ranger runs
     - the sequence stops one clk_core edge after the reset takes effect; ``CTRL.RUN`` is 0
     - ``reset_cfg``, ``reset_both``

.. list-table:: Memories and units
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - checked by
   * - ACC0 or ACC1 read port: the accumulator's read of the filling bank and the correlator's
       gather of the full bank
     - never the same bank; the bank is handed over after its last write was presented
     - every record against the model (``workload``, ``drops``, ``far``, ``single``)
   * - a record ends while the correlator holds the other bank
     - the record is dropped, ``DROPS`` increments, the bank refills
     - ``drops``
   * - a record ends in the cycle the correlator frees the other bank
     - the banks swap and the record is kept
     - not reached by a directed run
   * - PERM: a table access and the correlator's gathers
     - never in one cycle: the register port accesses the table only while the ranger is
       stopped and idle
     - ``registers``
   * - CORR: the correlator's out-gather writes and the deconvolver's reads
     - never in one cycle: the out-gather waits until the deconvolver frees CORR at the end of
       its last iteration
     - every record against the model, ``drops`` with back-pressure
   * - EST0: the report's reads and the deconvolver's next record
     - the report holds EST0 until its last read; the deconvolver writes EST1 in its first
       iteration and waits at its end while EST0 is held
     - ``drops`` (ready held low), every record against the model
   * - XFA and XFB
     - used by the correlator alone, one phase after another
     -

.. list-table:: Report port
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - checked by
   * - ``rpt_ready_i`` low while records complete
     - records wait in the estimate memory, then the accumulator drops records; the offered
       beat stays until taken
     - ``drops``; every run for the offered beat
   * - report beat offered when ``rst_core_n`` takes effect
     - the beat stays until taken, then the closing beat unless it was the last;
       ``STATUS.BUSY`` reads 1, and ``SHIFT`` is refused, until then, in the reset and after it
     - ``reset_core`` (20 resets on the port, and one held over an offered beat with ``RUN``
       cleared), ``abort_last``
   * - report beat offered when ``rst_cfg_n`` takes effect, or the closing beat offered
     - ``rpt_valid_o`` falls; no closing beat
     - ``reset_cfg``
   * - a record in the pipeline when either reset takes effect
     - never sent
     - every run: a header less than 17 x 1,023 cycles after a reset fails

.. list-table:: Resets and accesses
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - checked by
   * - register request when ``rst_cfg_n`` takes effect
     - no acknowledgement; the host repeats the request after the reset
     - every run; reset runs (the sweeps below)
   * - table write when either reset takes effect
     - error response or no acknowledgement; a write may or may not have reached the table,
       and the word then holds either its old or its new value, never another
     - reset runs: reset falling in each of 36 clk_smp cycles from the request, whole table
       read back
   * - table read when either reset takes effect
     - error response, no acknowledgement, or the word; the table is unchanged
     - reset runs: 36 clk_smp cycles as above
   * - read of ``DROPS`` or ``DECONV_DEPTH`` and ``rst_core_n`` alone
     - error response exactly when the acknowledgement is launched at an edge from ``fall`` + 3
       to ``rise`` + 3, else the value
     - ``reset_core``: ``DROPS`` with the reset falling in each of 24 clk_smp cycles
   * - any access in the first cycle after a reset ends
     - answered; an access that needs clk_core state may still get the error response in the
       clk_cfg cycle after the release of ``rst_core_n``
     - reset runs
   * - ``rst_core_n`` and ``rst_cfg_n`` together
     - both domains reset; the register and report ports are silent until ``rst_cfg_n`` ends
     - ``reset_both``, ``phases``
