Derivative jilin_bsp8: build, repair and sign-off
=================================================

The eight-lane derivative was built with ``make -j2`` in a fresh checkout whose
``build/`` was empty: ``make -j2 bsp8-grt`` at commit cce253c, judged at
global route, then ``make -j2 bsp8-final`` over the same build. The flow ran
at 8 threads, alone on the machine during the detailed routes. The run passed
the base floorplan point where ``make -j2`` used to stop (the ORFS sub-make now
runs with ``-j1``). The same build folder then took the derivative's own setup
stage, the final database and the sign-off, at the commits named below. A
second checkout of 8cb166c with an empty ``build/`` gave floorplan, placed,
clock-tree and global-route databases with the same SHA-256 as the first
build, and a synthesis netlist that differs only in the source paths of its
attributes. It was not taken past the global route.

Outline
-------

The outline comes from the first synthesis (``bsp8/outline.tcl``, run on a
trial synthesis in another folder and again on this run's synthesis, with the
same figures): 114,596 cells, 14,351 um2 at scan flops, 9,757 um2 kept out by
the macros and halos, 256.608 by 160.38 um (41,155 um2). It went into
``signoff/jilin_bsp8.toml`` as a die-area goal in commit cce253c, before the
floorplan ran.

Floorplan and placement
-----------------------

The floorplan check on the placed database (``make bsp8-floorplan-check``)
passes::

    die 256.608 x 160.380 um, ratio 1.600, core 160.380 um tall
    cells 13855 um2 over 31256 um2 free, utilization 44.3%
    scan chains: 778 778 778 778 778 778 778 778 778 778 778 778 592 592 592 593, 11705 of 11705 scan flops

The lanes cluster at their context banks (``runs/bsp8/lanes.png``, east half
in the west half's colours). 75.5% of a lane's cells lie in its own tile at
global route, against about 40% in the base's full-height tiles.

Global route
------------

Zero overflow on every layer, with M2 at 40% and M3 at 30% of their resources
(``runs/bsp8/congestion.png``). The congestion sits in the lanes, not in the
refill buses at the centre::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              922107        369592           40.08%             0 /  0 /  0
    M3             1254258        379969           30.29%             0 /  0 /  0
    M4              956525        152142           15.91%             0 /  0 /  0
    Total          5627897        994498           17.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 777670 um

After the clock tree and repair the flow's estimate gave setup +12.1 ps at SS
with its 10 ps margin and the range update margin of the base, and hold
-28 ps at SS and -156 ps at FF, which the post-route closure repairs on
extracted parasitics as in the base. The SRAM clock pins were tapped 10 to 42
ps behind their targets of 20 ps ahead of the register mean, inside the
specification's window of 50 ps. The skew script on the clock-tree database
read 53.0 ps at SS and 45.5 ps at FF with every SRAM within 50 ps.

Detailed route and closure
--------------------------

The detailed route ended with 0 violations and 0 antenna violations in
51:30 at a peak of 35.7 GB. The closure's SS session (threshold swap, hold
repair on extracted parasitics) read::

    [INFO FLW-0071] standard-cell leakage at SS 1.874 mW before the swap, 0.665 mW after 39109 swaps
    closed func slow: setup WNS -21.3 ps TNS -390.9 ps, hold WNS -12.7 ps TNS -12.7 ps
    closed shift slow: setup WNS 4991.8 ps TNS 0.0 ps, hold WNS -12.1 ps TNS -12.1 ps

The FF session (hold repair in both modes, then the route of every net)
ended with 0 route violations after seven passes, and the report session at
SS read::

    closed func fast: setup WNS 215.5 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    closed shift fast: setup WNS 5479.3 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    closed func slow: setup WNS -22.9 ps TNS -381.9 ps, hold WNS 23.6 ps TNS 0.0 ps
    closed shift slow: setup WNS 4987.5 ps TNS 0.0 ps, hold WNS 23.6 ps TNS 0.0 ps

Hold is met at both corners in both modes. Setup at SS misses by 22.9 ps, and
the failing paths are not the range updates that carry the base's margin for
eco1. They end at the stream input's ring write pointers and in the decoders
and context windows of lanes 0 and 3::

    u_stream_in/ring_wr_ptr[26]$_SDFFE_PN0P_/D                  -22.89 (VIOLATED)
    u_stream_in/ring_wr_ptr[27]$_SDFFE_PN0P_/D                  -21.97 (VIOLATED)
    u_stream_in/ring_wr_ptr[34]$_SDFFE_PN0P_/D                  -20.05 (VIOLATED)
    g_lane[0].u_lane/u_decoder/held_offset[8]$_DFFE_PP_/D        -16.38 (VIOLATED)
    g_lane[3].u_lane/u_window/entry_index[4][3]$_DFFE_PP_/D      -14.68 (VIOLATED)
    g_lane[3].u_lane/u_decoder/bin_value$_DFFE_PP_/D             -13.82 (VIOLATED)

The stream input sits at the north edge between the two halves and keeps the
write pointers of eight rings, two more than the base, and lanes 0 and 3 are
the lanes farthest from their stream bank in the west half.

The finish stage then wrote a first final database and GDS. ``make -j2
bsp8-final`` took 2:27:31 from the global-route database, with a peak of
37.9 GB (``/usr/bin/time -v``).

Slew and setup repair
---------------------

A sign-off run of ``signoff/jilin_bsp8.toml`` on that first final database
(commit 8cb166c, 39:15 at ``-j 4``, 12.8 GB) failed two groups and passed every
other, DRC, LVS, IR, coverage, mutants and the bench included::

    FAIL  electrical   7 of 13 items passed, 541 s
            fail slew/func/SS: 6 pins over; worst g_lane[2].u_lane/u_decoder/_7053_/A 0.3233 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst g_lane[2].u_lane/u_decoder/_7053_/A 0.3419 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 546 s
            fail setup/func/SS: -0.022885 ns (at least 0), g_bank[1].u_stream_bank/ring_rd_ptr[6]$_SDFFE_PN0P_/QN
            to u_stream_in/ring_wr_ptr[26]$_SDFFE_PN0P_/D; 43 of 35759 endpoints miss, by 0.3819 ns in all

Its setup slack equals the closure report's to the tenth of a picosecond, and
its slew figures equal the report's too, so the flow's extraction served for
the repair.

The setup miss came with the detailed route, which read -21.4 ps (TNS
-110 ps) before the closure, against +12.1 ps estimated at global route. The
closure's leakage swap held the worst slack at its floor but tripled the
total. The worst path runs from stream bank 1's ring read pointer through the
stream input's free-space compare back to its write pointer, across the centre
of the die, and its slowest stages are RVT cells on long wires::

     3   15.8  205.2  143.0  459.7 ^ g_bank[1].u_stream_bank/ring_rd_ptr[6]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     2   13.2  178.8  148.1  607.9 v g_bank[1].u_stream_bank/_2399_/Y (INVx1_ASAP7_75t_R)
     1    0.9   26.9  121.9  729.8 v u_stream_in/_2924_/Y (OA211x2_ASAP7_75t_R)

Every pin over the slew limit hangs on one net, a placement buffer
(``BUFx10_ASAP7_75t_SL``) in lane 2's decoder that drives 71 inputs over a box
of 23 by 10 um. The closure repairs the electrical limits before its route of
every net, and that route lengthened this net's wires. ``repair_design`` on
the closed database reported the net and inserted nothing. A survey of the
closed database found six buffer-driven nets of 50 to 108 loads above 256 ps
at FF, so one net over the limit was not the whole risk.

The derivative therefore has its own stage after the closure
(``bsp8/setup.tcl``, ``make bsp8-setup``, variant ``tuned``), so that the
base's closure script keeps its content. It runs in three sessions:

- Route, at SS: every signal net over 240 ps of slew (three quarters of the
  limit) whose driver is a buffer or an inverter gets a clone of its driver,
  which takes the eastern half of the loads. The clones are legalized among
  locked cells, and every net is routed again along its guides, as in the
  closure.
- Swap, at SS: every combinational cell on a path under +10 ps steps one
  flavour faster (RVT to LVT, LVT to SLVT), with the timing recomputed in full
  after each round. The flavours share footprints, so the swap needs no
  wires. The session writes the list and stops on any setup or electrical miss
  at SS.
- Fast, at FF: the list is applied to the routed database, which is written
  before it is extracted, and hold and the electrical limits are read in both
  modes. A miss stops the stage.

The stage took four tries:

- The first routed only the changed nets against the old wires of the others.
  As in the closure's own first try, the route's first pass reached 1,334,214
  violations at 30%, and it was stopped. A second try was killed for memory at
  38.5 GB while a sign-off run shared the machine.
- The third routed every net in one session with the swap and met timing and
  the electrical limits (+10.4 ps at SS, hold +7.4 ps at FF), but sign-off
  failed DRC and LVS on it: 26,538 ``V1.M2.EN.2``, 2,502 ``M3.S.6``, 391
  ``M2.S.6``, 17 ``V1.S.3`` and a few ``M2.S.2`` and ``M4.S.2`` errors, classes
  that the stock blocks and the first final database do not have, and 13 wire
  ends of the database missing from the GDS. The session had extracted the
  routed database before writing it. Extraction rewrites the wires in memory
  and dropped the router's patches (196,278 ``RECT`` patches in the closure's
  DEF, none in this one), and left short wire end stubs that the stream
  reader cut 6 nm short (``Joining path ... because of short-edged begin or
  end segments``, 14 times). Its idle-power check also stopped, because
  OpenSTA's VCD reader fails on a net named ``g_lane[6].u_lane/head[2]_split``.
- The fourth writes the routed database before any extraction, applies the
  swap list to it in the fast session, names the clones by number, and
  streams the GDS again from a DEF without such stubs (``bsp8/def_stubs.py``).
  The final rule fails if the stream reader still joins a path, and that test
  fails on the third try's merge log (14 joined paths). Its route session ran
  at commit 41d8ad2 and wrote its database, then stopped on a ``return``
  outside a procedure. Commit 32e226b ends the session with ``exit`` and
  changes nothing else, and the swap and fast sessions and the final rule ran
  from it by the make rule's commands on that database, so the route was not
  run a fifth time.

Flow's view of the fourth try, extracted parasitics, functional mode (shift
has the same hold figures and no setup path within 4.9 ns of its period):

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure
     - After the stage
   * - setup at SS
     - -22.9 ps, TNS -381.9 ps
     - +10.4 ps, TNS 0
   * - setup at FF
     - +215.5 ps
     - +213.7 ps
   * - hold at SS
     - +23.6 ps
     - +23.5 ps
   * - hold at FF
     - +8.6 ps
     - +7.4 ps
   * - slew, capacitance, fanout violations
     - 6 pins at SS
     - 0 at SS and FF
   * - cells of the final database
     - 114,540
     - 114,570 (30 clones)
   * - flavour swaps
     -
     - 561 (258 RVT to LVT, 303 LVT to SLVT)
   * - router patches in the DEF
     - 196,278
     - 196,949
   * - wire end stubs removed before streaming
     -
     - 0

The route of the route session went from 37,447 violations after the first
pass to 0 in seven passes (58:44, peak 36.7 GB). The third and fourth tries
gave the same figures in every digit.

Own checks on the final database (commit 32e226b):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bsp8-skew``
     - passes: 54.2 ps at SS (mean 289.1 ps), 38.5 ps at FF (mean 174.9 ps),
       over 11,705 registers; SRAM clock pins -6.4 to +19.1 ps at SS and
       -21.2 to +25.0 ps at FF from the register mean
   * - ``make bsp8-vt``
     - passes: SLVT 1.2% of 114,570 cells, LVT 29.9%
   * - ``make bsp8-outline``
     - passes: ratio 1.600, 14,484 um2 of cells, utilization 46.3%
   * - ``make bsp8-lanes``
     - 75.5% of 95,389 lane cells in their own tile
   * - ``make bsp8-floorplan-check``
     - passes on the placed database (44.3%, sixteen chains)
   * - ``make bsp8-xcheck``
     - passes (``reset_min`` and ``regs`` on the patched RTL)
   * - ``make bsp8-idle-power``
     - passes: 1.741 mW idle against 22.822 mW over the eight-lane workload
       (standard cells, SS, extracted), 7.6%, 99.7% of pins annotated, after
       ``scripts/idle_power.sh`` took the bench's real-valued variables out
       of the dumps (OpenSTA's VCD reader stopped on them with ``stoll``)
   * - ``make bsp8-scan-sim``
     - passes: 16 of 16 chains, twelve of 778 flops and four of 592 or 593
   * - ``make bsp8-xcheck-netlist``
     - passes: ``reset_min``, ``regs``, ``reset_core``, ``reset_lite``
   * - ``make bsp8-views``
     - written: GDS, LEF, Liberty SS, TT and FF, netlists, SPEF per corner,
       SDC per mode, pin order (555 rows), every one named ``jilin_bsp8``
   * - ``make bsp8-views-compare``
     - not run: the base's views were not rebuilt on this machine

Sign-off
--------

``signoff run signoff/jilin_bsp8.toml --record -j 10`` on the final database
of commit 32e226b, in the build folder of this run, took 18:29 with a peak of
10.7 GB and ended::

    PASS  lvs          7 of 7 items passed, 388 s
    PASS  electrical   13 of 13 items passed, 409 s
    PASS  slack        36 of 36 items passed, 413 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jilin_bsp8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup, functional
     - +10.4 ps SS, +170.0 ps TT, +234.8 ps FF
   * - hold, both modes
     - +23.5 ps SS, +17.5 ps TT, +7.4 ps FF
   * - static IR drop at the bumps
     - 2.71% VSS, 2.38% VDD
   * - DRC
     - no class beyond a stock block's, on 89 of the die's 442 windows
       (18,623 markers in 17 stock classes)
   * - LVS and GDS against the database
     - pass, no wire or cell missing
   * - workload power at SS
     - 56.61 mW, 100% of 424,165 pins annotated
   * - mean register clock arrival after ``clk``
     - ``clk`` 289.0 ps SS, 215.0 ps TT, 174.9 ps FF; ``lite_clk`` 313.2,
       228.0 and 181.7 ps

The worst setup path moved to lane 6's decoder
(``g_lane[6].u_lane/u_window/decode_value[4]`` to
``u_decoder/held_offset[7]``). The sign-off figures equal the flow's to the
tenth of a picosecond at SS and FF.

Release run
-----------

``make bsp8-release`` (``signoff run signoff/jilin_bsp8.toml --release -j 5``)
ran on the same database after the recorded run, in 31:44 with a peak of
12.4 GB, and compared the figures with ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1838 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jilin_bsp8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is the derivative's final database and views from this run.
Not done for it: a rebuild of the derivative from an empty folder at the last
commit, and the pin comparison of its views with the base's.

Time and peak memory
--------------------

From the ORFS logs; the closure sessions from the times their logs were last
written, since those logs carry no elapsed line.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min:s)
     - Peak memory (GB)
   * - synthesis (Yosys and database)
     - 3:50
     - 1.0
   * - floorplan, macros, taps, grid
     - 1:16
     - 1.3
   * - global placement with scan stitch and scan enable tree
     - 6:28
     - 2.4
   * - resize and detailed placement
     - 2:29
     - 1.5
   * - clock tree, balance, SRAM taps, repair
     - 24:35
     - 2.8
   * - global route and repair
     - 12:32
     - 3.7
   * - detailed route
     - 51:30
     - 35.7
   * - closure at SS: threshold swap, hold repair
     - 16:55
     - not logged
   * - closure at FF: hold repair, route of every net
     - 1:08:02
     - 36.3 (detailed router's own figure)
   * - closure report at SS
     - 3:48
     - not logged
   * - setup stage, route session (clones, route of every net)
     - about 1:05
     - 36.7 (detailed router's own figure)
   * - setup stage, swap and fast sessions, finish and GDS
     - 13:52
     - 4.1
   * - sign-off with ``--record``, ``-j 10``
     - 18:29
     - 10.7
   * - own checks and views, one at a time beside the sign-off run
     - each logged in its own run folder
     - 3.1

Release 1.0 untouched
---------------------

The base's and revisions' stage stamps were computed from a checkout of the
release commit 9c21a20 and of the derivative commits cce253c, c7c46fa,
9e08f2a and 201dd9b into the same folder, with no flow run (``make FLOW_WORK=DIR DIR/stamps/final`` and
the same for ``eco1-final`` and ``eco2-final``). All fourteen stamps, from
``synth`` to ``eco2-final``, are equal, so ``make final``, ``make eco1`` and
``make eco2`` rebuild the released databases from unchanged inputs. A rebuild
of the base on this machine was not run.

The base's ``lock,design,bench,coverage,mutants`` and the revisions'
``design,bench`` were run again on commit c7c46fa with the lane-count bench:
all pass, with the same runs and ``bench_ctx_rate_pct`` 86.8.
