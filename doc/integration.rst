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
