Revisions of jilin_bsp8
=======================

``jilin_bsp8_eco1`` (bypass alignment) and ``jilin_bsp8_eco2`` (DMA write
priority) are the derivative of release 1.1 with the base revisions' changes,
each scripted on the derivative's final database. This record covers the
clean rebuild of release 1.1 that the revisions start from, their sources and
bench at eight lanes, and the first sessions of their ECO stages.

Start database
--------------

Release 1.1 was signed off on the final database of the layout of commit
32e226b. Its SHA-256 is the revisions' start record
(``runs/bsp8/release-1.1.sha256``)::

  331672d3c5d7133188bfed61fbe54689cbca021bf47433fb1270697b4c59e8d6  build/bsp8/flow/final.odb

Each ECO stage checks the database that it is given, and the copy that it
edits, against that record and stops on any other (``bsp8/eco.mk``). Given the
derivative's closed database instead, the stage stops before its first
session::

  start .../bsp8/flow/closed.odb: sha256 898737db...eb5, release 1.1 record 331672d3...8d6
  .../bsp8/flow/closed.odb is not release 1.1's final database
  make: *** [bsp8/eco.mk:108: build/bsp8/eco1/routed.odb] Error 1

Rebuild of release 1.1
----------------------

The derivative was rebuilt in a new worktree of commit f889a12 with an empty
build folder, as one ``make bsp8-signoff`` (8 threads, alone on the machine
during its routes, beside simulations only). Its databases were compared with
those of release 1.1's build (SHA-256):

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.1's build
     - Rebuild
   * - ``synth.v``
     - equal once the source paths in its attributes are left out
     -
   * - ``floorplan.odb``, ``placed.odb``, ``cts.odb``
     - 72cd5dd7..., f4247904..., 70b71c40...
     - equal
   * - ``grt.odb``
     - 0598c63a... (also the second empty build at 8cb166c)
     - 97b92fde..., 80 bytes longer
   * - ``routed.odb`` (detailed route 1:01:42, 35.9 GB)
     - 44857117...
     - equal
   * - ``closed.odb``
     - 898737db...
     - equal
   * - ``tuned.odb`` (setup stage)
     - 8f3fac26...
     - equal
   * - ``final.odb``
     - 331672d3... (the release record)
     - equal (331672d3..., rebuilt at 02:57)

The GDS files differ only in the dates of their library and structure
headers: read record by record with those dates left out, both give the same
digest over 17,103,232 records. The setup stage printed the release's
figures again (``tuned func slow: setup WNS 10.4 ps TNS 0.0 ps, hold WNS
23.5 ps``, no slew, capacitance or fanout violation).

``signoff run signoff/jilin_bsp8.toml --record`` inside ``make bsp8-signoff``
ended at 03:14 with ``SIGNOFF PASS jilin_bsp8: 28 passed`` (not applicable:
frozen, antenna, rebuilt, levels, faults, record), and its 19 figures, written
again into ``runs/signoff.csv``, equal release 1.1's in every digit (the file
is unchanged). Every own check of the rule then passed on the rebuilt
database, with release 1.1's figures: skew 54.2 ps at SS and 38.5 ps at FF,
SLVT 1.2% of 114,570 cells, outline ratio 1.600, floorplan check, 75.5% of a
lane's cells in its own tile, idle power 7.6% of the workload (SS,
extracted), four-state RTL checks, scan shift through all 16 chains, and the
four netlist runs in Icarus. ``make bsp8-signoff`` exited 0 after 5:36:38 at
a peak of 38.1 GB (the closure's route).

``make bsp8-release`` started at 03:14, once the recorded sign-off had
written its figures, beside the rule's own checks (the wrapper that would
have started it after them was stopped), and ended ``SIGNOFF PASS
jilin_bsp8: 29 passed`` with ``record 21 of 21 items passed`` after 30:04 at
12.1 GB. The rebuild closes the two open items of release 1.1: a rebuild from
an empty folder at the release's last commit, and ``make bsp8-signoff`` as
one invocation.

Sources and bench
-----------------

Each revision is the derivative's sources plus the patches in ``bsp8/eco1/``
or ``bsp8/eco2/`` (RTL, model, bench, cases), which no other patch list
reads. The RTL differs from the base revision's only in ``BLOCK_ID``
(0x4253_3802 and 0x4253_3803), the top name and ``LANES``. The new cases are
written by the revision's model at eight lanes (``make bsp8-eco1-cases``,
``make bsp8-eco2-cases``), and two runs of each gave the same patch. The
derivative's own cases come out unchanged.

``signoff run signoff/jilin_bsp8_ecoN.toml --only lock,design,bench,coverage,mutants``
at commits 78c7f53 (eco1) and e350d7a (eco2):

.. list-table::
   :header-rows: 1

   * - Check
     - ``jilin_bsp8_eco1``
     - ``jilin_bsp8_eco2``
   * - lock, design
     - pass, 14 of 14
     - pass, 14 of 14
   * - bench, twelve runs at eight lanes
     - 12 of 12, ``ctx_rate_pct`` 84.6
     - 12 of 12, ``ctx_rate_pct`` 84.6 over 33,423 cycles
   * - coverage
     - 100% of 758 lines, 100% of 460 branches
     - 100% of 746 lines, 100% of 450 branches
   * - mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20

The first mutant run of each revision left one control mutant alive, both in
the window's binding of lane 7 (an entry bound on every operation). The
tests were made stronger and the design was not changed: ``align_ops`` reads
every window entry of every lane back after an aligned run (eco1, fails at
response 63), and ``regs`` ends with a binding case on every lane and entry
(eco2).

``make bsp8-eco2-refill-wait`` builds the revision's eight-lane bench with the
stream bank monitor:

.. list-table::
   :header-rows: 1

   * - Run
     - Longest refill wait
     - Longest write wait
   * - ``write_priority``
     - 3 cycles
     - 4 cycles
   * - workload
     - 3 cycles
     - 4 cycles (8 in ``jilin_bsp8``)
   * - ``four_start``
     - 3 cycles
     - 4 cycles (184 in ``jilin_bsp8``)

With the arbiter fault of E21 in a scratch copy, the bench passes every run
and the check fails with a refill wait of 5 cycles in all three. The
four-state RTL checks (``make bsp8-eco1-xcheck``, ``make bsp8-eco2-xcheck``)
pass.

Stage inputs of the releases
----------------------------

All 23 stage stamps (base 8, eco1 3, eco2 3, ``jilin_bsp8`` 9), computed into
one build folder at 751dd0d, at df2e217 and at aab5a4b, are equal.

ECO stage on placement
----------------------

The base revisions' stage scripts run unchanged on the derivative. They look
up the resynthesized modules under the base's top name, so each stage reads a
copy of its netlist with ``$jilin_bsp8.`` mapped to ``$jilin_bsp.``. The edit
and size sessions of both revisions ran on release 1.1's database (8 threads,
placement estimates at SS, ``RANGE_UPDATE_MARGIN`` 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jilin_bsp8_eco1``
     - ``jilin_bsp8_eco2``
   * - instances added, moved
     - 182 (160 edit, 22 repair), none moved
     - 30, none moved
   * - nets routed again
     - 349
     - 61
   * - touched setup after edit
     - -102.8 ps (lane 2, ``range_q[8]``)
     - +53.6 ps
   * - touched setup after size
     - +41.8 ps (lane 3, ``range_q[8]``)
     - +53.6 ps
   * - touched hold at SS
     - +34.2 ps func, -37.3 ps shift (``u_regs/bypass_align``)
     - +15.1 ps func, +8.3 ps shift
   * - time, peak memory
     - edit 2:56, 3.5 GB; size 2:39, 3.0 GB
     - edit 2:27, 3.4 GB; size 2:21, 3.0 GB

At eight lanes the eco1 decode (``NOR3``, ``AND2``, ``AO21``, ``INV``,
``NAND3xp33``, ``INV``, ``OR2``) hangs on the sequencer's next code, which
arrives at 1,208 ps in lane 2, and the gates at the edit's drives took
359 ps, of which 119 ps in a ``NAND3xp33`` driving nine loads. The
derivative therefore has a size session of its own (``bsp8/eco_size.tcl``)
between edit and route. Every base cell and every untouched net is
dont_touch, and ``repair_timing`` sized 11 of eco1's new cells (3 up, 8 to a
faster flavour). eco2 needed none.

Placement estimates are pessimistic on this database. On release 1.1 itself,
the sequencer's next-code registers read +259.5 ps in lane 2 on estimates and
+458.2 ps once extracted, so the routed slack of eco1's paths is expected
well above the figures here. The three slew misses that the estimates show
(``slew_clone_19/A`` 387.9 ps) are on the start too, and the extracted start
has none.

Hold at FF, the detailed route and the report at SS (the fast and report
sessions) were not run in this session: the machine's memory was taken by
the clean rebuild of the derivative, and each route needs about 37 GB alone.
