Flow-to-sign-off timing correlation
===================================

The flow's timer and sign-off's, side by side on the same databases, for the 20 worst setup and
20 worst hold endpoints of each mode and corner. ``make correlation`` (``flow/correlation.sh``)
times each mode and corner in an OpenROAD session of its own with ``flow/correlation.tcl`` and
compares the endpoint tables with ``flow/correlation.py``. For each endpoint the slack difference
(flow less sign-off) is split into the clock arrivals (capture less launch, with uncertainty and
reconvergence pessimism), the data delay (data arrival less launch clock arrival) and the library
check (setup or hold time); the three parts add up to the difference. The tables give, for each
mode, corner and check, sign-off's worst slack and the flow's, and the mean and the largest
difference over sign-off's 20 worst endpoints with the mean of each part, in ns. The endpoint
rows are in the files that each table names.

Before: the build of commit a0ac9ad
-----------------------------------

Sign-off's parasitics are those of its whole run of a0ac9ad (``runs/signoff_final.rst``), read
from its parasitics folder; the flow's side is timed by the scripts above, run by hand on that
build folder.

On one database
~~~~~~~~~~~~~~~

The ECO database with the flow's extraction, as ``flow/eco.tcl`` extracted it then (OpenRCX with
the platform's rules, the platform's via resistance from ``setRC.tcl``, capacitance times 1.12
at slow and 0.88 at fast), against the same database with sign-off's SPEF:

.. code-block:: text

   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   mode  corner check sign-off worst flow worst mean diff largest diff clock   data    library
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   func  slow   setup 0.4879         0.4879     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   func  slow   hold  0.1378         0.1378     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   func  typ    setup 1.1713         1.1713     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   func  typ    hold  0.0455         0.0455     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   func  fast   setup 1.5250         1.5250     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   func  fast   hold  0.0018         0.0018     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   shift slow   setup 4.5217         4.5217     -0.0000   -0.0001      +0.0000 -0.0000 +0.0000
   shift slow   hold  0.2933         0.2933     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   shift typ    setup 4.7034         4.7034     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   shift typ    hold  0.1557         0.1557     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   shift fast   setup 4.8132         4.8132     -0.0000   -0.0001      +0.0000 +0.0000 +0.0000
   shift fast   hold  0.0750         0.0750     +0.0000   +0.0000      +0.0000 +0.0000 +0.0000
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======

On one database the two timers agree to 0.1 ps: the same rules and capacitance scaling, the same
derates (the SDC's), the same SRAM models (sign-off reads a copy of the 1024x64 Liberty with one
``max_capacitance`` unit corrected, which changes no timing), and the same clock latency at the
SRAM pins. The via resistance differs (the databases carry a tenth of the kit's, which sign-off
sets back before extracting) without moving any slack by 0.1 ps; the flow now takes the kit's
values too (``flow/parasitics.tcl``).

The ECO rounds against the routed result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the two part is the ECO stage. Each round repairs with placement estimates on the nets it
changes, and the route after the rounds redraws every net. The last round's database
(``7_eco2_shift_fast.odb``, before the route), timed as the rounds timed it, against sign-off on
the routed result:

.. code-block:: text

   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   mode  corner check sign-off worst flow worst mean diff largest diff clock   data    library
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   func  slow   setup 0.4879         0.4806     +0.0123   +0.0542      -0.0007 +0.0129 -0.0000
   func  slow   hold  0.1378         -0.3093    -0.0681   -0.4638      -0.0003 -0.0628 -0.0051
   func  typ    setup 1.1713         1.1673     +0.0018   +0.0261      +0.0004 +0.0011 +0.0003
   func  typ    hold  0.0455         -0.2019    -0.0353   -0.2474      +0.0004 -0.0326 -0.0032
   func  fast   setup 1.5250         1.5215     +0.0009   +0.0202      +0.0003 +0.0007 -0.0001
   func  fast   hold  0.0018         -0.1409    -0.0282   -0.1439      -0.0001 -0.0246 -0.0035
   shift slow   setup 4.5217         4.5217     -0.0010   -0.0084      +0.0005 -0.0014 -0.0000
   shift slow   hold  0.2933         0.1954     -0.0148   -0.1479      -0.0082 -0.0046 -0.0020
   shift typ    setup 4.7034         4.7034     -0.0020   -0.0069      -0.0013 -0.0007 -0.0000
   shift typ    hold  0.1557         0.1009     -0.0072   -0.0774      -0.0042 -0.0023 -0.0008
   shift fast   setup 4.8132         4.8132     -0.0025   -0.0059      -0.0020 -0.0005 +0.0000
   shift fast   hold  0.0750         0.0299     -0.0024   -0.0451      -0.0005 -0.0014 -0.0006
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======

Two causes show in the data column, the one that moves:

1. Reading the SPEF drops the placement estimates of the nets that have no wires (the SPEF holds
   no parasitics for them), so every round after the first of a pass timed the nets that an
   earlier round had changed as wires of no length. Hold at the fast corner read up to 0.14 ns
   worse than the route then gave.
2. The resizer estimates the nets that it changes with the platform's signal wire capacitance,
   0.173 fF/um. Over all routed signal nets, estimates so made come to 1.31 times the wire
   capacitance that extraction gives at the fast corner (1.03 times at slow). The thinnest margin of a0ac9ad came from this. After the first pass,
   ``u_mem_acc0/u_macro/B_DIN[31]`` had 0.008 ns of hold at func/fast. The second pass's hold
   repair put a buffer on another load of the register output ``u_mem_acc0/wr_data_q[31]``,
   whose net was then estimated at 126 fF where extraction gives 78 fF: the round read the SRAM
   input at 0.081 ns and stopped, and the route gave back the extracted net, 0.0018 ns. No delay
   had been added on that path.

The fix, at both causes (``flow/parasitics.tcl``, ``extract_with_calibrated_estimates``, used by
every round): the routed nets are extracted as sign-off extracts them; the signal wire
capacitance of the estimates is scaled, at each round's corner, so that over the routed signal
nets the estimated wire capacitance equals the extracted one (0.77 at fast, 0.98 at slow on this
design); and the nets without wires are estimated again after the SPEF is read. The same
a0ac9ad databases timed so:

.. code-block:: text

   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   mode  corner check sign-off worst flow worst mean diff largest diff clock   data    library
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   func  slow   setup 0.4879         0.4806     +0.0265   +0.0944      -0.0007 +0.0272 -0.0000
   func  slow   hold  0.1378         0.1620     +0.0174   +0.1193      -0.0003 +0.0172 +0.0005
   func  typ    setup 1.1713         1.1673     +0.0111   +0.0562      +0.0004 +0.0104 +0.0003
   func  typ    hold  0.0455         0.1031     +0.0105   +0.0649      +0.0004 +0.0101 +0.0001
   func  fast   setup 1.5250         1.5215     +0.0067   +0.0355      +0.0003 +0.0065 -0.0001
   func  fast   hold  0.0018         0.0401     +0.0085   +0.0383      -0.0001 +0.0086 +0.0000
   shift slow   setup 4.5217         4.5217     -0.0010   -0.0084      +0.0005 -0.0014 -0.0000
   shift slow   hold  0.2933         0.2925     -0.0074   -0.0279      -0.0082 +0.0005 +0.0003
   shift typ    setup 4.7034         4.7034     -0.0020   -0.0069      -0.0013 -0.0007 -0.0000
   shift typ    hold  0.1557         0.1638     -0.0035   -0.0160      -0.0042 +0.0005 +0.0002
   shift fast   setup 4.8132         4.8132     -0.0025   -0.0059      -0.0020 -0.0005 +0.0000
   shift fast   hold  0.0750         0.0706     -0.0004   -0.0106      -0.0005 +0.0002 -0.0001
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======

What is left is the estimate of single changed nets against their routes, which the scale factor
cannot take out: at func/fast the calibrated estimates overstate the routed hold slack of a
changed net by up to 0.038 ns (``B_DIN[31]``, whose buffered register output is a long net of a
weak driver), and the full route moves unchanged paths by up to 0.012 ns (the clock column). At
the slow corner the overstatement reaches 0.119 ns on the same nets, where hold has 0.14 ns and
more. The ECO stage repairs hold to 0.08 ns, which covers 0.038 + 0.012 ns with 0.03 ns to
spare; ``flow/eco.tcl`` says so where it sets the margin.

After: release 1.0
------------------

The flow of commit 3833ae0 (extraction, calibrated estimates and margin as above) built release
1.0 (RTL of 8acaf7b) from a fresh clone with an empty build folder; ``make correlation`` ran in
that build after its whole sign-off run (``runs/release_1_0.rst``). On one database the timers
still agree to 0.1 ps (``runs/correlation_database.txt``, endpoints in
``runs/correlation_database_endpoints.txt``). The last ECO round's figures against the routed
result (``runs/correlation_round.txt``, endpoints in ``runs/correlation_round_endpoints.txt``):

.. code-block:: text

   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   mode  corner check sign-off worst flow worst mean diff largest diff clock   data    library
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======
   func  slow   setup 0.2251         0.2124     -0.0021   -0.0649      -0.0000 -0.0021 +0.0001
   func  slow   hold  0.1611         0.1526     +0.0058   +0.0974      -0.0003 +0.0050 +0.0011
   func  typ    setup 1.0185         1.0080     +0.0084   +0.0462      +0.0012 +0.0073 -0.0001
   func  typ    hold  0.0989         0.1167     +0.0035   +0.0530      -0.0003 +0.0025 +0.0013
   func  fast   setup 1.4342         1.4262     +0.0053   +0.0292      +0.0012 +0.0041 -0.0000
   func  fast   hold  0.0679         0.0811     +0.0046   +0.0298      -0.0001 +0.0035 +0.0012
   shift slow   setup 4.4972         4.4973     -0.0715   -0.1129      +0.0021 -0.0723 -0.0013
   shift slow   hold  0.3048         0.2927     -0.0038   -0.0121      -0.0039 -0.0000 +0.0001
   shift typ    setup 4.6905         4.6905     -0.0377   -0.0627      +0.0013 -0.0390 -0.0001
   shift typ    hold  0.1658         0.1644     -0.0019   +0.0127      -0.0015 -0.0004 -0.0001
   shift fast   setup 4.8058         4.8058     -0.0221   -0.0367      +0.0007 -0.0228 -0.0000
   shift fast   hold  0.0810         0.0840     +0.0003   +0.0105      +0.0000 +0.0002 +0.0001
   ===== ====== ===== ============== ========== ========= ============ ======= ======= =======

The last round's worst slacks predict sign-off's within 13 ps for hold at func/fast and 3 ps at
shift/fast, and within 13 ps for setup at slow (where the rounds repair no setup); single
endpoints at the fast corner differ by up to 0.030 ns, within the 0.08 ns that hold is repaired
to. At the slow corner a changed net's estimate still overstates its hold by up to 0.097 ns, where
hold has 0.15 ns and more. The routed timing of the ECO database at every mode and corner
(``make eco`` writes ``runs/timing_eco_func.txt`` and ``runs/timing_eco_shift.txt``) is the
flow's final figure and equals sign-off's. The same flow on the RTL of f04b2e3 (a rebuild from the
tree stage of the a0ac9ad build, commit 3833ae0) gave sign-off's worst hold +0.078 ns and setup
+0.505 ns, with the last round within 3 ps of sign-off's worst hold.

Sign-off's worst slacks, before (whole run of a0ac9ad) and after (whole run of release 1.0), in
ns:

.. code-block:: text

   mode  corner  setup before  setup after  hold before  hold after
   func  slow       0.4879       0.2251       0.1378       0.1611
   func  typ        1.1713       1.0185       0.0455       0.0989
   func  fast       1.5250       1.4342       0.0018       0.0679
   shift slow       4.5217       4.4972       0.2933       0.3048
   shift typ        4.7034       4.6905       0.1557       0.1658
   shift fast       4.8132       4.8058       0.0750       0.0810

The thinnest margin is now hold at func/fast, 0.068 ns at ``u_mem_acc1/u_macro/B_DIN[31]``,
against 0.0018 ns before. It rests on the kit's fast SRAM models, which are characterised at
-55 C while the cells' fast corner is -40 C (doc/verification.rst, What was not checked), so at
an SRAM input it is an estimate. Setup at func/slow fell from 0.488 to 0.225 ns (a scan input to
a correlator register): the RTL fix of release 1.0 changed the placement, and the ECO stage
repairs no setup.
