Stopped decoder
===============

Cause
-----

After a terminate bin of 1 the decoder is stopped: its offset is at or above
its range, and the interface defines only three outcomes from then on. Every
``TERM`` returns 1, the first bin of one later ``CTX_RUN`` is the LPS with
its context update, and the first bin of one later ``BYP_RUN`` is 1.

Stage B of ``bsp_lane_decoder`` gave a terminate bin of 1 the range minus 2
and kept the offset. On a decoder that was already stopped every further
``TERM`` took 2 more from the 9-bit range. After range/2 + 1 of them the range
wrapped from 0 to 510 and a ``TERM`` returned 0. Before that, once offset minus
range plus the LPS range passed 511, stage A read bit 9 of that sum as a
borrow and a ``CTX_RUN`` returned the MPS with the MPS update. Lane 0 stopped
at range 462 gave the MPS after 214 ``TERM``, with an H.265 state of 0 to 5.
The fault is in every lane of every revision, and in releases 1.0 and 1.1.

Fix
---

Stage B keeps ``range_q`` on a terminate bin of 1 when the decoder is already
stopped (``offset_less_range[9]`` clear), commit 60c67c9. A running decoder
always has its offset below its range, so nothing else changes. The reference
model keeps range and offset on a stopped lane's terminate bin, and the case
generator no longer walks a stopped range down by 2 a bin. Its ops_h265 block
that reached the 9-bit offset limit that way is gone, since the mended
decoder cannot reach that point.

The bench's new case ``stopped`` (six and eight lanes) stops every lane three
times on both codecs, gives each 200 to 300 further ``TERM`` (more than half
the range, and 214 for lane 0 at range 462) and then one context-coded bin
with an H.265 state of 0 to 5 or one bypass bin, each checked against the
model, with ``STATUS`` compared after every ``SYNC`` of all lanes. The
revisions run it after an existing test in the same bench run (``+then=``).

.. list-table::
   :header-rows: 1

   * - Decoder
     - Six lanes
     - Eight lanes
   * - 5d05518 (before)
     - ``result 252 of case stopped: ... (lanes 00010101 differ)``, 20
       errors, BENCH FAIL
     - ``result 252 of case stopped: ... (lanes 01010101 differ)``, BENCH
       FAIL
   * - 60c67c9 (mended)
     - 839 results and 16 responses compared, 0 errors, BENCH PASS
     - 850 results and 20 responses compared, 0 errors, BENCH PASS

With the error limit lifted, the old decoder also gives the MPS and the MPS
update on the ``CTX_RUN`` of the even lanes.

Sign-off of the sources
-----------------------

``signoff run ... --only lock,design,bench,coverage,mutants`` at 7059c63:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Coverage
     - Mutants (all, control)
   * - jilin_bsp, jilin_bsp_eco1, jilin_bsp_eco2
     - 15 of 15
     - 3 of 3
     - 29 of 30, 20 of 20
   * - jilin_bsp8
     - 15 of 15
     - 3 of 3
     - 29 of 30, 19 of 20
   * - jilin_bsp8_eco1, jilin_bsp8_eco2
     - 15 of 15
     - 3 of 3
     - 29 of 30, 20 of 20

The mutant that survives in every draw is bit 0 of the range that a
terminate bin of 1 keeps, stuck at 0. It lowers an odd range by 1 at a stop,
which changes only bins that the interface leaves undefined, and the
reference model refuses those. The control survivor of jilin_bsp8 (lane 7's
``bound_address``) is the one of release 1.1. ``make selftest``,
``selftest8``, ``xcheck`` and every revision's xcheck pass, and the refill-wait
checks give 2 cycles (eco2) and 3 cycles at four lanes a bank (the
derivative's eco2). ``make ci`` passed in a clean clone of 9002960 with an
empty HOME in 22:51.

Layout
------

The base was laid out again in an empty build folder (``make final``, 8
threads), with the stages started at commit 08ce68c; no stage input changed
after it. The derivative's stages up to global route ran beside it
(``make bsp8-grt``), and the clean-clone CI run beside the route, so the
base's wall time of 5:18 from empty to ``final.odb`` is about twice the
release run's 2:40. ``final.odb`` has the SHA-256 a5665402...10b1.

.. list-table::
   :header-rows: 1

   * - Step (flow's own view, SS unless named)
     - Release 1.0 (9c21a20)
     - Mended (08ce68c)
   * - after the tree's repair: setup, hold
     - 
     - +18.6, +16.4 ps (FF hold -40.5 before the closure)
   * - detailed route: setup, hold
     - 
     - +17.2, +12.0 ps
   * - closure: setup SS, hold SS, hold FF
     - 
     - +15.9, +14.5, +4.5 ps
   * - cells at the own Vt check, SLVT share
     - 89,016, 5.5%
     - 88,519, 4.7%
   * - register clock arrival at SS, skew check
     - 250.4 to 320.6 ps, 70.1 ps, pass
     - 256.2 to 340.6 ps, 84.4 ps, FAIL (limit 80)

The skew check fails at SS::

  slow: 9185 registers of clk, arrival 256.2 to 340.6 ps
  slow: 52 registers of lite_clk, arrival 298.9 to 303.2 ps
  slow: 9237 registers of both clocks, mean 295.6 ps, skew 84.4 ps (limit 80)
  FAIL skew at slow is 84.4 ps
  slow: derated spread 114.2 ps over registers, 114.2 ps with the SRAM pins

A scratch query of the same arrivals, not kept in the project, found 485
registers later than release 1.0's latest (320.6 ps): 152 in lane 5's window
and 11 in its decoder, 73 in lane 2's window, and the rest in lane 2's queue,
stream bank 1 (refill data, last flags and read pointer), the stream
input's write pointers and the packer. The latest sit on
``clknet_leaf_44_g_lane[5].u_lane/lane_clk`` at 340.6 ps. The tree was built
by the same scripts as release 1.0's, on the placement of the new netlist.
Why these branches came out late was not examined in this run.

``make signoff ECO_VIEWS=`` ran the sign-off command with ``--record`` on
the base alone, beside its own checks (30:12, 9.9 GB at most)::

  SIGNOFF PASS jilin_bsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Mended
   * - setup at SS, TT, FF (ps)
     - +19.4, +140.2, +196.6
     - +15.9, +165.9, +234.8
   * - hold at SS, TT, FF (ps)
     - +21.2, +14.5, +8.5
     - +14.5, +13.0, +4.5
   * - clock skew, port skew (ps)
     - 
     - 84.4, 54.8
   * - IR drop
     - 2.82%
     - 2.82%
   * - cell area, synthesized cells
     - 11,302.9 um2, 88,854
     - 11,257.0 um2, 87,875
   * - power on the workload
     - 44.87 mW
     - 44.94 mW
   * - mutants, control mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The sign-off command has no skew bar, so its verdict stands beside the
failed own check, and the base is not signed off for a release. The own
checks printed::

  VT CHECK PASSED: SLVT 4.7% of 88519 cells, limit 32%
  OUTLINE CHECK PASSED
  scan chains: 583 584 583 584 583 584 583 584 583 584 583 584 558 559 559 559, 9237 of 9237 scan flops
  FLOORPLAN CHECK PASSED
  ratio idle to workload 10.3%, limit 15%, SS corner, extracted parasitics
  4 passed, 0 failed                   (netlist four-state check)
  16 passed, 0 failed                  (scan shift)

The RTL four-state check passed as well, and ``make signoff`` ended with
exit status 2 on the failed skew check alone.

Skew trim
---------

The late and early registers sit at the ends of the tree, not on a fault of
one branch. On the extracted 1415d3d database, lane 5's far leaves get their
input 18 ps after the nearest ones over a leaf net of 59 um
(``clkbuf_3_5__f_g_lane[5]``: leaf 49 at 285.7 ps, leaf 44 at 304.4 ps, its
registers at 340.6 ps), and two SLVT leaves of the ungated register branch
hang 141 um from their driver (337 ps). Lane 1's gated branch
(1,167 registers, 256.2 to 268.7 ps) and the issue unit's data gate
(343 registers, 259.9 to 270.9 ps) are wholly early. The fast corner, measured
afterwards on a kept copy of that database, read 78.3 ps (154.8 to 233.1 ps).

Commit 83927f7 adds a stage between the closure and the finish
(``flow/skew_trim.tcl``, ``make trim``): on parasitics extracted in a session
of its own, the topmost clock buffer or gate above the earliest register whose
registers are all early steps one threshold flavour slower, and the one above
the latest register one faster, while the spread narrows and setup at SS
keeps 10 ps. A first try extracted in the session that wrote the database;
the extraction had rewritten every wire into its own order (``6_final.def``
63 MB against 112 MB), and that run was stopped before its GDS. A scratch
trial that stepped whole branches reached the same spread with setup at
+10.2 ps, because the divergent buffers inside lane 1 took the OCV derate on
larger delays; stepping single cells kept +16.0 ps. The stage's log::

  [INFO FLW-0152] skew trim: 9237 registers spread over 84.4 ps at slow, mean 295.6 ps, setup 15.9 ps, floor 10.0 ps
  [INFO FLW-0153] skew trim: round 1, early g_lane\[1\].u_lane/u_clock_gate.u_icg to ICGx1_ASAP7_75t_R, spread 84.4 to 80.7 ps, setup 15.9 ps
  [INFO FLW-0153] skew trim: round 1, late clkbuf_2_2_0_g_lane\[5\].u_lane\/lane_clk to BUFx12f_ASAP7_75t_SL, spread 80.7 to 78.4 ps, setup 15.9 ps
  [INFO FLW-0153] skew trim: round 2, early u_issue/u_data_clock_gate.u_icg to ICGx1_ASAP7_75t_R, spread 78.4 to 72.4 ps, setup 15.9 ps
  [INFO FLW-0153] skew trim: round 3, early clkbuf_0_g_lane\[1\].u_lane\/lane_clk to BUFx12f_ASAP7_75t_R, spread 72.4 to 69.0 ps, setup 16.0 ps
  [INFO FLW-0153] skew trim: round 4, early clkbuf_leaf_2_clk_regs to BUFx12f_ASAP7_75t_R, spread 69.0 to 67.3 ps, setup 16.0 ps
  [INFO FLW-0153] skew trim: round 5, early clkbuf_0_u_issue\/op_clk to BUFx12f_ASAP7_75t_R, spread 67.3 to 66.9 ps, setup 16.0 ps
  [INFO FLW-0153] skew trim: round 6, early clkbuf_2_3_0_g_lane\[0\].u_lane\/lane_clk to BUFx12f_ASAP7_75t_R, spread 66.9 to 64.7 ps, setup 16.0 ps
  [INFO FLW-0155] skew trim: 7 cells stepped, spread 64.7 ps at slow (from 84.4), arrivals 273.6 to 338.2 ps, mean 298.7 ps
  trimmed func slow: setup WNS 16.0 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps

The extraction took about a minute and the trim five, and the finish then ran
from the trimmed database (``make final``). No stage before the trim ran
again; no cell moved and no wire changed, so the layout pictures of 1415d3d
still show this database. ``make skew`` on the new ``final.odb``::

  slow: 9237 registers of both clocks, mean 298.7 ps, skew 64.7 ps (limit 80)
  slow: derated spread 95.3 ps over registers, 95.3 ps with the SRAM pins
  SKEW CHECK PASSED
  fast: 9237 registers of both clocks, mean 179.4 ps, skew 73.6 ps (limit 80)
  fast: derated spread 93.2 ps over registers, 98.9 ps with the SRAM pins
  SKEW CHECK PASSED

The SRAM clock pins lie from -16.2 to +30.1 ps of the register mean at SS and
from -25.9 to +32.8 ps at FF.

Sign-off of the trimmed base
----------------------------

``make signoff ECO_VIEWS=`` at 83927f7, beside eco2's ECO route (30:07)::

  SIGNOFF PASS jilin_bsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1415d3d layout
     - Trimmed (83927f7)
   * - setup at SS, TT, FF (ps)
     - +15.9, +165.9, +234.8
     - +16.0, +164.7, +233.7
   * - hold at SS, TT, FF (ps)
     - +14.5, +13.0, +4.5
     - +14.4, +13.0, +4.5
   * - clock skew, port skew (ps)
     - 84.4, 54.8
     - 73.6, 53.7
   * - mean register arrival of clk at SS, TT, FF (ps)
     - 
     - 298.7, 221.4, 179.4
   * - IR drop VSS, VDD
     - 2.82%
     - 2.82%, 2.14%

Every own check passed: skew as above, SLVT 4.7% of 88,519 cells, outline,
floorplan, idle power 10.3% of the workload's at SS, the RTL and netlist
four-state checks (4 of 4) and the scan shift (16 of 16).
``runs/signoff.csv`` took the new setup and hold figures.
The base's release bars (``make release RELEASE_CONFIGS=jilin_bsp``, 41
minutes) printed ``SIGNOFF PASS jilin_bsp: 29 passed``, and its views were
written (``make views ECO_VIEWS=``).

Revisions on the trimmed base, first try
----------------------------------------

``make -j2 eco1 eco2 ECO_THREADS=4`` at 83927f7 ran both ECO stages on the
trimmed ``final.odb``. eco2 finished: 32 instances (28 from the edit, 4 from
hold repair), none moved, 61 nets rerouted. ``make eco2-signoff``::

  SIGNOFF PASS jilin_bsp_eco2: 29 passed

with setup +16.0, +163.7 and +233.0 ps and hold +15.0, +12.8 and +4.4 ps at
SS, TT and FF, clock skew 73.9 ps, port skew 54.1 ps, IR drop 2.82% and
2.14%, 44.95 mW, 87,822 synthesized cells and 11,261.7 um2. Of its own
checks, skew (65.2 ps SS, 73.9 ps FF), Vt (4.7% of 88,551 cells) and outline
passed; the rest had not ended when the run was stopped.

eco1's first session was killed by the kernel (exit status 137) during its
detailed route, with eco2's sign-off and the base's views beside it: the
route needs about 28 to 30 GB and fits beside one sign-off run at most. It
was started again alone, and the machine was replaced during its detailed
route. The build folder was on that machine, so every database of this
section and of the two above was lost; their figures stand as measured.

Release 1.2 run
---------------

The build folder was lost with the machine, so the base was laid out again
from an empty ``build/`` at commit eee7979, whose stage inputs equal those of
83927f7 (``make final``, 8 threads, 23:16 to 02:03, 2:47; a clean-clone CI
run shared the machine for its first 14 minutes, and the revisions'
synthesis ran beside the route). Every stage printed the figures of the first
try, the skew trim stepped the same seven cells, and ``final.odb`` has the
SHA-256 deafbfd9...a92a of the first try, byte for byte.

``make signoff ECO_VIEWS=`` (02:04 to 02:34, beside the revisions' ECO
stages) gave ``SIGNOFF PASS jilin_bsp: 28 passed`` with ``--record`` and left
``runs/signoff.csv`` unchanged; every own check passed with the figures of
the section above (skew 64.7 ps at SS and 73.6 ps at FF, SLVT 4.7% of 88,519
cells, outline, floorplan, idle power 10.3%, the RTL and netlist four-state
checks, scan shift 16 of 16). The release bars (``make release
RELEASE_CONFIGS=jilin_bsp``, 02:35 to 02:59) printed::

  SIGNOFF PASS jilin_bsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The revisions' ECO stages ran on that database (``make -j2 eco1 eco2
ECO_THREADS=4``, 02:04 to 04:08; the two fast sessions took turns on the
route lock, eco2's first). Both gave the instance counts of the first try,
and eco2's ``final.odb`` has the first try's SHA-256 (4ee6f471...2eb5):

.. list-table::
   :header-rows: 1

   * - Stage (flow's own view)
     - eco1
     - eco2
   * - edit at SS: instances, nets routed again
     - 141 (12 of them from repair), 278
     - 28, 57
   * - hold buffers at FF (shift mode's touched endpoints)
     - 9
     - 4
   * - instances in all, moved
     - 150, none
     - 32, none
   * - report at SS: setup, hold; touched paths' worst setup
     - +16.0, +14.4 ps; +78.0 ps
     - +16.0, +15.0 ps; +68.4 ps
   * - ``final.odb`` written
     - 04:08, SHA-256 fd08be86...dbff
     - 03:11

eco2's first ``make eco2-signoff`` ran beside eco1's detailed route: the
kernel killed its sign-off process (7.4 GB, raised OOM score) to keep the
route, and its own checks ran on and passed (skew 65.2 ps at SS and 73.9 ps
at FF, SLVT 4.7% of 88,551 cells, outline, idle power 10.3%, RTL four-state,
scan shift 16 of 16, netlist four-state 4 of 4, refill wait 2 cycles with
write waits of 4 cycles). Its sign-off run was started again alone once
the route had ended.

Sign-off of the revisions (``make eco1-signoff``, 04:12 to 04:59, and eco2's
sign-off run, 04:03 to 04:20), each with ``--record`` beside the other::

  SIGNOFF PASS jilin_bsp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS jilin_bsp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - setup at SS, TT, FF (ps)
     - +16.0, +163.7, +233.2
     - +16.0, +163.7, +233.0
   * - hold at SS, TT, FF (ps)
     - +14.4, +12.7, +2.9
     - +15.0, +12.8, +4.4
   * - worst hold at FF
     - ``u_regs/bypass_align`` to ``u_regs/status_q[4]/SI`` (scan)
     - stream bank 1's SRAM write data
   * - own skew check at SS, FF (ps)
     - 64.6, 73.6
     - 65.2, 73.9
   * - IR drop VSS, VDD
     - 2.82%, 2.14%
     - 2.82%, 2.14%
   * - cell area, synthesized cells, power
     - 11,270.5 um2, 89,016, 44.95 mW
     - 11,261.7 um2, 87,822, 44.95 mW
   * - SLVT share, idle power
     - 4.7% of 88,669 cells, 10.3%
     - 4.7% of 88,551 cells, 10.3%
   * - frozen check (ports, tree, placement, pins, outline)
     - pass
     - pass

Every other own check of both passed: outline, the RTL four-state check,
scan shift 16 of 16 and the netlist four-state check 4 of 4; eco2's refill
wait is 2 cycles. ``runs/signoff.csv`` took eco1's new figures; eco2's and
the base's equal those of the first try.

The release bars, one configuration a run (``make release
RELEASE_CONFIGS=...``; the base 02:35 to 02:59, eco2 04:29 to 04:58, eco1
04:37 to 05:06)::

  SIGNOFF PASS jilin_bsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jilin_bsp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jilin_bsp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views: ``make views ECO_VIEWS=``, ``make eco1-views`` and ``make eco2-views``
wrote every view of the three (each corner's Liberty in a session of its
own; clock to ``res_valid`` 490.3, 376.8 and 315.1 ps at SS, TT and FF on the
base), and ``scripts/compare_pins.tcl`` found the same pin order (549 rows)
and LEF pins (509) in all three. The views were run as the revisions'
targets and the comparison as its script, not as one ``make views``.

Release 1.2 is declared on this run: the base, eco1 and eco2 at eee7979.

Derivative from the mended decoder
----------------------------------

``jilin_bsp8`` was laid out from an empty ``build/bsp8/`` at commit 032f9f0,
whose derivative stage inputs equal those of 08ce68c (``make bsp8-final``, 8
threads, 05:45 to 10:50, 5:05:34, peak 38.2 GB; the revisions' synthesis
ran beside the first stages). The steps up to global route printed the
figures of the 08ce68c try, whose database was lost with the machine.

.. list-table::
   :header-rows: 1

   * - Step (flow's own view)
     - Time, peak memory
     - Figures
   * - synthesis
     - 4:19
     - 
   * - global placement, resize, detailed placement
     - 10:37, 2.4 GB
     - 
   * - clock tree and repair
     - 29:11, 2.8 GB
     - registers spread 67.1 ps at SS after the balance; setup +11.9 ps,
       hold -23.8 ps at SS, 205 hold buffers
   * - global route
     - 18:10, 3.5 GB
     - no overflow; M2 39.8%, M3 30.1%, 772,650 um
   * - detailed route
     - 1:12:02, 35.6 GB
     - 0 violations
   * - closure at SS (threshold swap, hold repair)
     - 08:02 to 08:26
     - routed setup +12.2 ps, hold -5.0 ps; 36,396 cells swapped, leakage
       1.819 to 0.825 mW; setup +12.9 ps
   * - closure at FF (hold repair, route) and report at SS
     - 08:26 to 09:39, about 36 GB
     - 21 hold buffers; FF setup +223.9 ps, hold +9.7 ps; SS setup +0.9 ps,
       hold +16.5 ps
   * - setup stage: clones and route of every net, swaps, FF check
     - 09:39 to 10:44, route 53:04 at 36.1 GB
     - 112 nets over 240 ps of slew at SS, 30 drivers cloned; SS setup
       +16.1 ps, hold +15.8 ps; no swap needed; FF setup +224.4 ps, hold
       +8.9 ps; no slew, capacitance or fanout miss at SS or FF
   * - finish and GDS
     - 10:44 to 10:50
     - the stream reader joined no path

The detailed route took 1:12 here against 51:30 on release 1.1's netlist.
After the closure the derivative was 0.9 ps from a setup miss at SS (release
1.1's closure left it 22.9 ps short); its own setup stage cloned the same
number of drivers and needed no swap.

``final.odb`` has the SHA-256 7f560813...6162. It is the start of the
revisions' ECO stages, recorded in ``runs/bsp8/release-1.3.sha256``;
``runs/bsp8/release-1.1.sha256`` keeps release 1.1's start, which the stage
rules of 032f9f0 check. ``runs/bsp8/congestion.png`` and ``lanes.png`` come
from this run's global route and ``routed.png`` from its ``final.odb``.

``make bsp8-signoff`` (10:51) ran the sign-off command with ``--record``
(about 17 minutes at ``-j 10``) and then every own check::

  SIGNOFF PASS jilin_bsp8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (32e226b)
     - Mended (032f9f0)
   * - setup at SS, TT, FF (ps)
     - +10.4, +170.0, +234.8
     - +16.1, +177.5, +234.1
   * - hold at SS, TT, FF (ps)
     - +23.5, +17.5, +7.4
     - +15.8, +11.2, +8.9
   * - worst setup at SS
     - lane 6's window to its decoder
     - ``g_lane[1].u_lane/u_decoder/held_context[25]`` to
       ``u_window/entry_value[2][23]``
   * - worst hold at FF (both modes)
     - 
     - ``u_issue/bc_op[58]`` to ``u_regs/status_q[6]/SI`` (scan)
   * - IR drop VSS, VDD
     - 2.71%, 2.38%
     - 2.70%, 2.69% (VDD at lane 4's clock buffer)
   * - DRC, LVS
     - 0 beyond stock on 89 of 442 windows; 7 of 7
     - 0 beyond stock on 89 of 442 windows (18,798 stock markers); 7 of 7
   * - cell area, synthesized cells, placed cells
     - 14,483.7 um2, 114,596, 114,570
     - 14,345.2 um2, 113,292, 113,080
   * - workload power at SS
     - 56.61 mW
     - 56.67 mW
   * - mean register clock arrival, ``clk`` SS, TT, FF (ps)
     - 289.0, 215.0, 174.9
     - 288.9, 215.0, 175.0
   * - mean ``lite_clk`` arrival SS, TT, FF (ps)
     - 313.2, 228.0, 181.7
     - 309.6, 226.0, 180.8
   * - mutants, control mutants
     - 100%, 95%
     - 29 of 30, 19 of 20
   * - context-coded bin rate; DMA write wait
     - 84.6%; 8 and 184 cycles
     - 84.6% over 33,423 cycles; 8 cycles (workload) and 184 cycles
       (four-start test)

``runs/signoff.csv`` took the derivative's new figures. The own checks
printed::

  slow: 11705 registers of both clocks, mean 289.0 ps, skew 53.4 ps (limit 80)
  fast: 11705 registers of both clocks, mean 175.1 ps, skew 41.9 ps (limit 80)
  VT CHECK PASSED: SLVT 4.6% of 113080 cells, limit 32%
  OUTLINE CHECK PASSED
  all lanes: 75.8% of 94029 cells in their own tile
  cells 13740 um2 over 31256 um2 free, utilization 44.0%
  FAIL utilization is 44.0%, not 46%
  scan chains: 778 778 778 778 778 778 778 778 778 778 778 778 592 592 592 593, 11705 of 11705 scan flops
  FLOORPLAN CHECK FAILED: 1
  ratio idle to workload 8.7%, limit 15%, SS corner, extracted parasitics
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)

The RTL four-state check passed as well, and ``make bsp8-signoff`` ended
with exit status 2 on the floorplan check alone (44:20, 10.7 GB at most).

The SRAM clock pins sit -1.9 to +20.7 ps from the register mean at SS and
-13.4 to +25.7 ps at FF.

The floorplan check holds the placed database to 46% utilization within 2
points. The outline was fixed from the first eight-lane synthesis (114,596
cells), and release 1.1's placement read 44.3% on it. The mended netlist has
1,304 fewer cells, its placement holds 13,740 um2 of cells against release
1.1's 13,855, and reads 43.96%, 0.04 points under the band. Sign-off's own
placement figure on the final database is 45.9%. The outline is fixed at RTL
freeze, so the check's failure stands as a miss of this layout; neither the
outline nor the check's band was changed.

``make bsp8-release`` (11:09 to 11:41, beside the own checks) compared the
figures with ``runs/signoff.csv``::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS jilin_bsp8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make bsp8-views`` (8:22, 1.9 GB at most, beside the release run) wrote every
view of the derivative, each corner's Liberty in a session of its own (clock
to ``res_valid`` 474.7, 346.1 and 274.6 ps at SS, TT and FF; pin order 507
signal pins and 48 supply shapes), and ``make bsp8-views-compare`` found the
same sides for its 509 ports and the same LEF pin directions as the base's
views of release 1.2.

The derivative is not declared a release: its floorplan check fails, and
release 1.3 also needs its two revisions.
Revisions of the mended derivative
----------------------------------

``make -j2 bsp8-eco1 bsp8-eco2`` at commit 2d32406 (8 threads a session,
12:05 to 13:46; the two revisions' sessions took turns on the route lock)
ran both ECO stages on the mended derivative. Each stage checked its start
against the release 1.3 record first::

  start build/bsp8/eco2/start.odb: sha256 7f5608135e75f7c33166cf5b5954246d1865e6c76543c9f7303f4cdf564f6162, release 1.3 record 7f5608135e75f7c33166cf5b5954246d1865e6c76543c9f7303f4cdf564f6162
  start build/bsp8/eco1/start.odb: sha256 7f5608135e75f7c33166cf5b5954246d1865e6c76543c9f7303f4cdf564f6162, release 1.3 record 7f5608135e75f7c33166cf5b5954246d1865e6c76543c9f7303f4cdf564f6162

The stages printed (touched paths only; the edit and size sessions on
placement estimates, the report session on extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Session
     - jilin_bsp8_eco1
     - jilin_bsp8_eco2
   * - edit
     - 177 instances (17 of them from repair), none moved, 344 nets;
       setup -18.1 ps at SS, 2 endpoints under the margin; shift hold
       -43.6 ps
     - 30 instances, none moved, 61 nets; setup -63.7 ps at SS, 250
       endpoints under the margin
   * - size
     - no cell added; setup +38.4 ps at SS
     - 1 cell added by setup repair; setup +25.7 ps at SS
   * - hold repair and detailed route (``fast``)
     - 14 hold buffers (1 for ``func``, 13 for ``shift``), 88 fill cells
       taken out; route 12:53 to 13:35 (after eco2's, on the lock),
       0 violations, 0 antenna violations
     - 1 hold buffer; route 12:10 to 12:48, 0 violations, 0 antenna
       violations
   * - report
     - 191 instances, none moved, 366 nets routed again; setup +48.7 ps,
       hold +42.2 ps
     - 32 instances, none moved, 63 nets routed again; setup +25.3 ps,
       hold +42.5 ps

eco1 carries 14 instances fewer than on release 1.1's database after edit
and size (177 against 182, ``runs/bsp8-eco.rst``), and 191 in all, under the
specification's 400. The peak memory of a detailed route was about 36 GB
(37 to 38 GB used on the machine).

``final.odb`` SHA-256::

  34190f2c56a2ee5e6af50943fc553f659ecdf63fcfd7cfa2e3c03572c97658c3  build/bsp8/eco1/final.odb
  a3738684b2304d20f267e06436789a9beccceb3c6a8a5d590eac644aab2d9376  build/bsp8/eco2/final.odb

Sign-off with ``--record`` (``make bsp8-eco2-signoff`` 13:39 to 14:34, 55:13,
14.0 GB at most in one process, about 25 GB on the machine;
``make bsp8-eco1-signoff`` from 14:20, beside eco2's own checks and then
eco2's release run)::

  SIGNOFF PASS jilin_bsp8_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS jilin_bsp8_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - jilin_bsp8 (032f9f0)
     - jilin_bsp8_eco1
     - jilin_bsp8_eco2
   * - setup at SS, TT, FF (ps)
     - +16.1, +177.5, +234.1
     - +16.0, +176.7, +233.3
     - +16.1, +177.4, +235.7
   * - hold at SS, TT, FF (ps)
     - +15.8, +11.2, +8.9
     - +14.4, +9.9, +7.7
     - +14.5, +9.9, +7.8
   * - worst setup at SS; worst hold at FF
     - the same two paths in all three: ``g_lane[1].u_lane/u_decoder/held_context[25]``
       to ``u_window/entry_value[2][23]``; ``u_issue/bc_op[58]`` to
       ``u_regs/status_q[6]`` (its scan input)
     -
     -
   * - IR drop VSS, VDD
     - 2.70%, 2.69%
     - 2.70%, 2.69%
     - 2.70%, 2.69%
   * - DRC, LVS
     - 0 beyond stock (18,798 stock markers); 7 of 7
     - 0 beyond stock (18,812); 7 of 7
     - 0 beyond stock (18,809); 7 of 7
   * - synthesized, placed cells; cell area
     - 113,292; 113,080; 14,345.2 um2
     - 114,541; 113,271; 14,362.5 um2
     - 113,182; 113,112; 14,349.9 um2
   * - ECO instances
     -
     - 191
     - 32
   * - workload power at SS
     - 56.67 mW
     - 56.69 mW
     - 56.68 mW
   * - mean ``clk`` arrival SS, TT, FF (ps)
     - 288.9, 215.0, 175.0
     - 288.9, 215.0, 175.0
     - 288.9, 215.0, 175.0
   * - mean ``lite_clk`` arrival SS, TT, FF (ps)
     - 309.6, 226.0, 180.8
     - 310.3, 226.6, 181.4
     - 310.1, 226.4, 181.2
   * - lines, branches; mutants, control mutants
     - 100%, 100%; 29 of 30, 19 of 20
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20
   * - context-coded bin rate; longest DMA write wait
     - 84.6%; 8 and 184 cycles
     - 84.6%; 8 and 184 cycles
     - 84.6%; 4 cycles

The surviving mutant of each revision's draw is the one listed for the
derivative (bit 0 of the range that a terminate bin of 1 keeps, stuck at 0).
``runs/signoff.csv`` took both revisions' figures.

The own checks printed, eco2::

  slow: 11711 registers of both clocks, mean 289.0 ps, skew 53.4 ps (limit 80)
  fast: 11711 registers of both clocks, mean 175.0 ps, skew 41.8 ps (limit 80)
  VT CHECK PASSED: SLVT 4.6% of 113112 cells, limit 32%
  OUTLINE CHECK PASSED
  ratio idle to workload 8.7%, limit 15%, SS corner, extracted parasitics
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)
  FIGURE refill_wait_max_cycles 3
  FIGURE write_wait_max_cycles 4
  FIGURE start_refill_wait_max_cycles 3

and eco1::

  slow: 11706 registers of both clocks, mean 289.0 ps, skew 53.2 ps (limit 80)
  fast: 11706 registers of both clocks, mean 175.0 ps, skew 41.6 ps (limit 80)
  VT CHECK PASSED: SLVT 4.6% of 113271 cells, limit 32%
  OUTLINE CHECK PASSED
  ratio idle to workload 8.7%, limit 15%, SS corner, extracted parasitics
  16 passed, 0 failed                  (scan shift)
  4 passed, 0 failed                   (netlist four-state check)

The RTL four-state checks passed as well. ``make bsp8-eco2-signoff`` ended
with exit status 0; ``make bsp8-eco1-signoff`` (14:20 to 15:15, 54:25,
15.9 GB at most in one process) ended with exit status 0 as well. The revisions have no placement of their
own, and their rules do not run the floorplan check, which traces the placed
database.

Views (``make bsp8-eco2-views`` 13:08 to 13:18, beside eco1's route, and
``make bsp8-eco1-views`` 13:47 to 13:57, 1.9 GB at most) were written for
each corner in a session of its own; clock to ``res_valid`` is 475.9, 347.3
and 275.6 ps (eco1) and 475.8, 347.2 and 275.6 ps (eco2) at SS, TT and FF,
against the derivative's 474.7, 346.1 and 274.6. ``make
bsp8-eco-views-compare``::

  pins: build/bsp8/views holds 555 rows of pin order and 509 LEF pins
  pins: build/bsp8/eco1/views has the same pin order (555 rows) and LEF pins (509) as build/bsp8/views
  pins: build/bsp8/eco2/views has the same pin order (555 rows) and LEF pins (509) as build/bsp8/views

Release bars (``make bsp8-eco2-release`` 14:40 to 15:15 beside eco1's own
checks, ``make bsp8-eco1-release`` 15:15 to 15:50 alone; 34:48 and 34:45)::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS jilin_bsp8_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS jilin_bsp8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is declared with these three databases: ``jilin_bsp8`` (032f9f0's
layout) and its two revisions. Every sign-off verdict is SIGNOFF PASS and
every own check passes, except the derivative's floorplan check (44.0%
utilization on its placed database, band 46 +/- 2). The outline is fixed
at RTL freeze and the band is the specification's starting utilization, so
neither was changed; the release carries the miss, written down in the
README's Known weaknesses. It replaces release 1.1.

``.ci/run`` passed with an empty home folder in clean clones of 2d32406
(16:55, before the ECO stages, beside them) and of f42b831 (18:28, the
release 1.3 documents).


Not run
-------

- The fast corner's skew on the 1415d3d layout, because the skew check stops
  at the first corner that fails; it was read afterwards on a kept copy.
- A second build of the mended derivative and its revisions, to confirm
  their ``final.odb`` files.
- The floorplan check on the revisions, which have no placed database of
  their own.
