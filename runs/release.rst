Release 1.0 run
===============

The release was rebuilt at commit 9c21a20 on a new machine, in a fresh
checkout with an empty ``build/`` and the specification's locked limits beside
it, at 8 flow threads for the base and 4 for each ECO session. Every database
of the three revisions, every sign-off run and every release run below comes
from that commit; nothing was carried over from an earlier build.

Each step was started as its own make target (``make final``,
``make signoff ECO_VIEWS=`` for the base alone, ``make eco1``, ``make eco2``,
``make eco1-signoff``, ``make eco2-signoff``, ``make release`` for one
configuration at a time, ``make views`` and ``make views-compare``), so that
sign-off runs could go on while an ECO routed. A single ``make signoff`` runs
the same sign-off targets in one invocation; it was not run as one command.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Database
     - ``make ...-signoff`` (with ``--record``)
     - Own scripts
     - Release bars (``--release``)
   * - base
     - ``final.odb`` sha256 f79289b3...0452; its recorded figures equal the
       previous release run's in every digit
     - SIGNOFF PASS, 28 passed (lock included)
     - all pass
     - SIGNOFF PASS, 29 passed (record and lock included), 21:32
   * - eco1
     - 149 instances added (137 in the edit session, 12 hold buffers), none
       moved, 289 nets routed again; sha256 dc175301...8a01
     - SIGNOFF PASS, 29 passed (lock included)
     - all pass
     - SIGNOFF PASS, 30 passed (record and lock included), 16:40
   * - eco2
     - 33 instances added (28 in the edit session, 5 hold buffers), none moved,
       63 nets routed again; sha256 37acfc94...c9ac
     - SIGNOFF PASS, 29 passed (lock included)
     - all pass, refill wait 2 cycles
     - SIGNOFF PASS, 30 passed (record and lock included), 16:41

Lines from the release runs:

::

  SIGNOFF PASS jilin_bsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jilin_bsp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jilin_bsp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts printed (base, then eco1, then eco2):

::

  slow: 9237 registers of both clocks, mean 281.8 ps, skew 70.1 ps (limit 80)
  fast: 9237 registers of both clocks, mean 170.2 ps, skew 70.9 ps (limit 80)
  VT CHECK PASSED: SLVT 5.5% of 89016 cells, limit 32%
  scan chains: 583 584 583 584 583 584 583 584 583 584 583 584 558 559 559 559, 9237 of 9237 scan flops
  ratio idle to workload 9.9%, limit 15%, SS corner, extracted parasitics
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)

  slow: 9238 registers of both clocks, mean 282.3 ps, skew 70.3 ps (limit 80)
  fast: 9238 registers of both clocks, mean 170.6 ps, skew 70.8 ps (limit 80)
  VT CHECK PASSED: SLVT 5.5% of 89165 cells, limit 32%
  ratio idle to workload 9.9%, limit 15%, SS corner, extracted parasitics
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)

  slow: 9243 registers of both clocks, mean 282.1 ps, skew 70.8 ps (limit 80)
  fast: 9243 registers of both clocks, mean 170.5 ps, skew 71.2 ps (limit 80)
  VT CHECK PASSED: SLVT 5.5% of 89049 cells, limit 32%
  ratio idle to workload 9.9%, limit 15%, SS corner, extracted parasitics
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)
  test=write_priority: longest refill wait 2 cycles, longest write wait 4 cycles, 980 refills, 262 waited writes
  test=workload,case=workload: longest refill wait 2 cycles, longest write wait 4 cycles, 856 refills, 10 waited writes
  REFILL WAIT PASS

Views
-----

``make views`` wrote the base views (5:39) and ``make views-compare`` those of
eco1 and eco2 and the pin comparison (11:07, beside eco2's release run). Each
GDS bounding box and LEF outline equals the die (226.8 x 141.75 um), and:

::

  pins: build/views holds 549 rows of pin order and 509 LEF pins
  pins: build/eco/eco1/views has the same pin order (549 rows) and LEF pins (509) as build/views
  pins: build/eco/eco2/views has the same pin order (549 rows) and LEF pins (509) as build/views

Time and memory
---------------

Wall time from the logs' dates and ``/usr/bin/time -v``; peak memory is that
of the largest single process.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - base, empty ``build/`` to ``final.odb`` and GDS
     - 2:40:24
     - about 30 GB (the closure's detailed route)
   * - base sign-off with own scripts
     - 16:57
     - 9.9 GB
   * - base views
     - 5:39
     - 1.6 GB
   * - eco1 stage to ``final.odb`` and GDS
     - 1:02:56
     - 29.7 GB
   * - eco2 stage to ``final.odb`` and GDS
     - 1:35:36, part of it waiting on the route lock while eco1 routed
     - 29.9 GB
   * - eco1 sign-off with own scripts (beside eco2's route)
     - 39:02
     - 10.8 GB
   * - eco2 sign-off with own scripts
     - 33:28
     - 11.3 GB
   * - release bars, one configuration a run
     - 21:32 base, 16:40 eco1, 16:41 eco2
     - 9.9, 12.0 and 10.1 GB

Failures on the way
-------------------

- The first release run of eco1 was killed by the kernel (exit 137) after 20
  minutes, with its gate simulation passed, while eco2's recorded sign-off and
  the base's release run went on beside it: three sign-off runs at once took
  the machine's 47 GB. The process of that run had been given a raised
  out-of-memory score while eco2 routed beside it, to spare the route. It was
  run again once the base's release run had ended.
- eco1's recorded sign-off ran beside eco2's detailed route, and free memory
  fell to about 2 GB; nothing was killed. Two sign-off runs and a route, or
  three sign-off runs, do not fit in the machine's memory.

Not covered
-----------

- DRC ran the deck on 69 of the die's 345 windows in every sign-off run, as
  the command samples them. The other windows were not checked.
- The release was built as separate make targets, not as one ``make signoff``
  invocation; the targets and their inputs are the same.

First release run, commits 17ff4e4 and d7b9313
-----------------------------------------------

The first release run, on the machine of the earlier sessions, is kept as
it was recorded. Its eco1 verdicts failed only on a stale pending row,
which commit 9c21a20 removed.

The release was built in a git worktree with an empty ``build/`` and the
specification's locked limits beside it, at 8 flow threads for the base and 4
for each ECO session. The base stages ran at commit 17ff4e4. The eco1 reset
fault (E8 of the design review) was fixed while they ran, and the worktree
moved to commit d7b9313 before the ECO stages. That commit changes only
``eco/``, ``Makefile`` and documents, and the stamps redid no base stage.

Each step was started as its own make target (``make final``,
``make signoff``, ``make eco2``, ``make eco1``, ``make eco2-signoff``,
``make eco1-signoff``, the views and ``make release``), so that the base's
sign-off and views could run while the ECOs routed. A single ``make signoff``
runs the same targets in one invocation.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Database
     - ``make ...-signoff`` (with ``--record``)
     - Own scripts
     - Release bars (``--release``)
   * - base
     - ``final.odb`` bit for bit equal to the previous clean rebuild's
     - SIGNOFF PASS, 28 checks passed (lock included)
     - all pass
     - SIGNOFF PASS, 29 passed (record included), 22:47
   * - eco2
     - 33 instances added, none moved; ``final.odb`` equal to the previous
       eco2 build's
     - SIGNOFF PASS, 29 passed
     - all pass, refill wait 2 cycles
     - SIGNOFF PASS, 30 passed (record and lock included)
   * - eco1
     - 149 instances added (137 in the edit session, 12 hold buffers), none moved
     - SIGNOFF FAIL only because the pending row of gate simulation no longer failed (24 of 25 gatesim items passed, the 25th being that row); the row was removed before the release bars
     - all pass
     - SIGNOFF FAIL, 29 passed, gatesim failed only on the stale pending row

Lines from the release runs:

::

  SIGNOFF PASS jilin_bsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jilin_bsp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL jilin_bsp_eco1 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
          fail pending/*: nothing fails under the pending row jilin_bsp_eco1:gatesim: remove the row

The own scripts of the base printed:

::

  slow: 9237 registers of both clocks, mean 281.8 ps, skew 70.1 ps (limit 80)
  fast: 9237 registers of both clocks, mean 170.2 ps, skew 70.9 ps (limit 80)
  VT CHECK PASSED: SLVT 5.5% of 89016 cells, limit 32%
  ratio idle to workload 9.9%, limit 15%, SS corner, extracted parasitics
  scan chains: 583 584 583 584 583 584 583 584 583 584 583 584 558 559 559 559, 9237 of 9237 scan flops
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)

and those of eco2:

::

  slow: 9243 registers of both clocks, mean 282.1 ps, skew 70.8 ps (limit 80)
  fast: 9243 registers of both clocks, mean 170.5 ps, skew 71.2 ps (limit 80)
  VT CHECK PASSED: SLVT 5.5% of 89049 cells, limit 32%
  test=workload,case=workload: longest refill wait 2 cycles, longest write wait 4 cycles, 856 refills, 10 waited writes
  REFILL WAIT PASS

Time and memory
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - base, empty ``build/`` to ``final.odb`` and GDS
     - 2:32:18
     - 30.0 GB (the closure's detailed route)
   * - base sign-off with own scripts
     - 19:05
     - 9.9 GB
   * - base views
     - 6:47
     - 1.6 GB
   * - eco2 stage to ``final.odb`` and GDS
     - 1:05:30, of which about 25 minutes waiting for nothing else
     - 29.5 GB
   * - eco1 stage to ``final.odb`` and GDS
     - 58:21, the fast session alone after a first one was killed
     - about 28 GB

Views
~~~~~

``build/views``, ``build/eco/eco1/views`` and ``build/eco/eco2/views`` each
hold the GDS, LEF, Liberty and SPEF of SS, TT and FF, both netlists, the SDC
of both modes and the pin order. ``scripts/compare_pins.tcl`` compared the
pin order (549 rows) and the 509 LEF pins of each revision with the base's:

::

  pins: build/views holds 549 rows of pin order and 509 LEF pins
  pins: build/eco/eco1/views has the same pin order (549 rows) and LEF pins (509) as build/views
  pins: build/eco/eco2/views has the same pin order (549 rows) and LEF pins (509) as build/views

The comparison was seen to fail on two bad inputs: a pin order row moved to
another side, and one LEF pin rectangle moved by 0.1 um.

Failures on the way
~~~~~~~~~~~~~~~~~~~

- ``make signoff`` and ``make eco2`` started within a second of each other
  both rewrote the stamp of synthesis, and one stopped with ``rm: cannot
  remove 'build/flow/stamps/synth.new'``. Two make invocations over the same
  ``build/`` must be started apart, or run as one ``make -j``.
- The first eco1 fast session was killed by the kernel at 30% of its detailed
  route (exit 137), while the eco2 sign-off and views ran beside it. The
  machine has 47 GB and the route takes 28 GB. It was started again alone.

Not covered
~~~~~~~~~~~

- DRC ran the deck on 69 of the die's 345 windows in every sign-off run, as
  the command samples them. The other windows were not checked.
- The pending row of eco1's gate simulation was removed from the worktree's
  file before the release bars ran, but the release run still read the row,
  which the commit of the run (d7b9313) holds. The row is removed in the next
  commit, and the release bars on eco1 were not run again, so eco1 is not
  released.
- The pin comparison was run by hand with the command line of
  ``make views-compare`` on the views that each revision's own view target
  wrote, to avoid writing the base views a second time.
