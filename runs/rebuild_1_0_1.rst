Rebuilding release 1.0 on another machine
=========================================

What failed
-----------

A clean clone of 9426886 (release 1.0 and its records) was built with ``make signoff`` on a
second machine of this kind (AMD EPYC, 15 cores, the same OpenROAD 26Q2, Yosys 0.69 and
signoff 1.6d), with an empty build folder and 8 threads, on 24 December from 07:08 to 08:27 UTC.
It ended::

    SIGNOFF FAIL hinterland_lwr (not signed off): 28 passed; failed: rebuilt

The LEF was equal, but the six Liberty models differed from ``views/`` in 302 to 311 entries
(for example func slow ``clk_smp`` cell_rise 2.852 against 2.815 ns). The layout was not
release 1.0's: setup +0.201 ns (release +0.225), hold +0.071 ns (+0.068), cell area 639,384 um2
(639,055), wire 2.107e6 um (2.1055e6). Because sign-off failed, ``make signoff`` stopped before
the clock report, the four-state check and the scan flush.

Where the builds parted
-----------------------

MD5 (first 12 digits) of each stage's output in that build, in the release 1.0 build on this
machine (fresh clone of 688ae83, 04:50 to 06:43 UTC), and in the rebuild of the fix below:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - output
     - second machine, 9426886
     - release 1.0 build
     - rebuild, 1f2ac9c
   * - ``1_2_yosys.v``
     - a4bb5e537f96
     - a4bb5e537f96
     - a4bb5e537f96
   * - ``2_floorplan.odb``
     - 7dd25119abb0
     - 7dd25119abb0
     - 7dd25119abb0
   * - ``2_scan.odb``
     - 3d2273bb7ddb
     - 3d2273bb7ddb
     - 3d2273bb7ddb
   * - ``2_pdn.odb``
     - 9e517afc6d9f
     - 9e517afc6d9f
     - 9e517afc6d9f
   * - ``3_1_place_gp.odb``
     - a12050f5f7d7
     - a12050f5f7d7
     - a12050f5f7d7
   * - ``3_place.odb``
     - 942b9297bd95
     - 942b9297bd95
     - 942b9297bd95
   * - ``4_cts.odb``
     - **e9b6d18fdfaa**
     - ee80f70f9119
     - ee80f70f9119
   * - ``5_1_grt.odb``
     - **4e062632faaa**
     - c2d210ab5f2f
     - c2d210ab5f2f
   * - ``5_2_route.odb``
     - **0c6fd0d9e77e**
     - 21e1cf019b2e
     - 21e1cf019b2e
   * - ``7_eco2_shift_fast.odb``
     - **77920692b9f6**
     - 3d9e5fe4efa5
     - 3d9e5fe4efa5
   * - ``eco/hinterland_lwr.odb``
     - **b2018a4023a5**
     - d58c5605aaae
     - d58c5605aaae

The first output that differs is the tree stage's. Its two logs are equal line for line up to
the first legalisation after the tree is built; the first lines that differ are::

    second machine:  original HPWL         1884156.2 u
    release 1.0:     original HPWL         1884133.2 u

Why
---

The tree stage was rerun on this machine from the release build's ``3_place.odb``, with
``flow/cts.tcl`` as built (9426886), in scratch folders, and both results came out: 8 threads gave
e9b6d18f (the second machine's) and 4 threads ee80f70f (the release's) in one batch; three runs at
4 threads in folders named ``d1`` to ``d3`` all gave e9b6d18f, and twelve runs at 2 threads in
folders named ``q11`` to ``q26`` all gave the release's HPWL. A copy of the script that wrote every
instance's place and every clock net's pins after ``clock_tree_synthesis`` showed the two outcomes
apart by two lines only::

    e9b6d18f:  u_clocks/phase\[0\]$_DFF_P_ sg13g2_sdfrbp_1 1214880 790020 R0
               u_clocks/phase\[1\]$_DFF_P_ sg13g2_sdfrbp_1 1196640 790020 R0
    ee80f70f:  u_clocks/phase\[0\]$_DFF_P_ sg13g2_sdfrbp_1 1196640 790020 R0
               u_clocks/phase\[1\]$_DFF_P_ sg13g2_sdfrbp_1 1214880 790020 R0

The two phase-counter registers trade places. The script placed them in the order of
``lsort $counter``, a list of database handles. A handle spells the object's address
(little-endian bytes), and the address moves with whatever the process allocated before the
database was read: the length of the environment, of the paths it reads, and the thread count.
A session that read ``3_place.odb`` and printed the two handles and their sorted order, with an
environment variable of 0 to 4,096 bytes added (``env PAD=...``), gave both orders::

    PAD of 0 bytes:    _08cf9b8616560000 phase[0], _60d19b8616560000 phase[1]  order: phase[0] phase[1]
    PAD of 16 bytes:   _f85e97693f560000 phase[0], _506197693f560000 phase[1]  order: phase[1] phase[0]
    PAD of 1024 bytes: _f80ec1bd43560000 phase[0], _5011c1bd43560000 phase[1]  order: phase[1] phase[0]
    PAD of 4096 bytes: _089f2b7adf550000 phase[0], _60a12b7adf550000 phase[1]  order: phase[0] phase[1]

So the order is fixed for one machine, folder and environment, and changes from one to another.
The registers' 18 um swap moved the tree's legalisation and repair, and every stage after it.
The other candidates were ruled out by the same reruns: no flow script lists a directory (no
``glob``, ``wildcard``, ``os.listdir`` or ``find`` among the stage inputs), the stages before the
tree give equal digests on both machines, and the CPUs, tool versions and C library are the same.

The fix
-------

``flow/cts.tcl`` places the phase-counter registers, like the unit clock gates, in name order
(``by_name``), and ``phase[0]`` comes first, as in release 1.0. Reruns of the tree stage from the
same ``3_place.odb`` with 0, 16 and 4,096 bytes added to the environment at 4 threads, and with 64
bytes at 2 threads, all gave ee80f70f, release 1.0's tree database. No other ``lsort`` in the flow
sorts handles: the others sort names, numbers or lists keyed by numbers.

A fresh clone of 1f2ac9c (the fix, with the digest table and the new ``make signoff``) in another
folder (``/work/rebuild101``, against ``/work/release2`` for release 1.0) with 1,500 bytes more
environment built with ``make signoff`` from an empty build folder: every stage output equals the
release build's (table above; the whole table is ``runs/stage_digests_rebuild_1f2ac9c.txt``, written by
``make digests`` in that build), the views
equal ``views/``. ``make signoff`` (78 minutes, 09:41 to 11:00 UTC) ended ``SIGNOFF PASS
hinterland_lwr: 30 passed`` with ``rebuilt`` 7 of 7, and every own check of the new ``make
signoff`` passed (views checks, clock report at three corners, four-state check, scan flush,
digest table). ``make release`` (13 minutes) ended ``SIGNOFF PASS hinterland_lwr: 31 passed``.
Beyond the databases, netlists and Liberty models, the GDS, SPEF and flat SDC files differ
between the two builds only by the time stamps they carry (the SPEF's ``*DATE`` line, the SDC's
date comment; the bodies after them are equal), and the clock report by its commit and date
line. The fresh clones of 4f33c7e and 9e65053 (``runs/release_1_0_1.rst``) gave the same digests again.

Stage digests
-------------

Each stage's stamp now holds the MD5 of the files the stage wrote (``flow/stage.py``), and
``make digests`` (run by ``make signoff`` and ``make release``) writes them as one table in
``build/flow/stage_digests.txt``, stages in the order they finished. It stops on a stamp written
before the digests were recorded and on an output changed since its stage ran; it was seen to do
both (a stamp of the release 1.0 build folder, and a scratch output rewritten after its stamp).
The release record commits the table, so a rebuild elsewhere can be compared stage by stage.
