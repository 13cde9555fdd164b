Flow checks seen to fail
========================

Both checks of ``make ci-flow`` pass on the placed design of run taps5-first and were run once
on a bad input each.

Floorplan and scan targets
--------------------------

A scratch copy of the placed database with ``u_mem_perm`` turned from R0 to MX in place
(``make check-plan PLACED=...``)::

   FAIL: u_mem_perm stands in MX, not R0
   FAIL: u_mem_perm has its pins on the north edge, not facing the band
   [ERROR FLW-0030] 2 floorplan or scan targets missed

Constraints
-----------

A scratch SDC with a port pattern and a pin that match nothing::

   [WARNING STA-0366] port 'nothing_here*' not found.
   [WARNING STA-0363] pin 'nope/X' not found.
   [ERROR FLW-0040] bad.sdc: 3 names match nothing, 0 setup problems, 3674 unconstrained endpoints
