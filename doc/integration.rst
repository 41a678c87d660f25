jilin-bsp integration
=====================

jilin-bsp reaches the SoC top as a hardened block: one flat level,
``jilin_bsp``, 226.8 by 141.75 um, with the six context banks and two stream
banks inside. The top connects to its signal pins on the die edges and to its
supply straps on M9. It ships in three revisions, the base and the two ECOs,
each with its own set of views. Every revision has the same ports, outline,
pin order and LEF pins, so the top places and routes to any of them alike.

Revisions
---------

Each ECO revision is the base plus one change, made by a script on the base's
routed database. The clock tree, the macros, the base placement, the ports and
the pins stay as the base has them, and at most 400 instances are added or
moved. No revision combines eco1 and eco2.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Change
     - Database
     - Views
   * - base
     - 0x4253_5001
     - none
     - ``build/flow/final.odb``
     - ``build/views/``
   * - eco1
     - 0x4253_5002
     - bypass alignment ("eco1: bypass alignment")
     - ``build/eco/eco1/final.odb``
     - ``build/eco/eco1/views/``
   * - eco2
     - 0x4253_5003
     - DMA write priority ("DMA write priority (eco2)")
     - ``build/eco/eco2/final.odb``
     - ``build/eco/eco2/views/``

What the top sees of each change:

- eco1 makes ``PROFILE[0]`` (address 0x008) a read-write bit and gives
  ``BYP_RUN`` bit 7 (``NOALIGN``). With the bit set, every unmarked bypass run
  starts with the range forced to 256. Either reset clears ``PROFILE``, so
  software writes it again after a core reset. Latency and bin rate are those
  of the base. The new register adds a path from ``lite_clk`` into every lane.
- eco2 changes only the stream bank arbitration. A DMA write that has lost
  four cycles in a row to refills of its bank wins the fifth, so with
  ``str_tvalid`` held high and the ring of every head word open, accepted beats
  are never more than 5 cycles apart. ``str_tready`` is still driven straight
  from its register.
- Both add scan flops to one chain (see Scan chains), so scan patterns must be
  generated from each revision's own netlist.
- The reset lengths, the port budgets and the ``lite_phase`` rule are the same
  in all three.

Views
-----

``make views`` writes the base's views into ``build/views/`` and then each
revision's into its own folder (``make eco1-views``, ``make eco2-views``), with
the same file names in every folder. It ends by comparing the pin order and
every LEF pin (direction, use and shapes) of each revision with the base, and
fails on any difference.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jilin_bsp.gds``
     - layout, with the kit's standard cells merged in
   * - ``jilin_bsp.lef``
     - abstract: outline, pins and obstructions
   * - ``jilin_bsp_SS.lib``, ``jilin_bsp_TT.lib``, ``jilin_bsp_FF.lib``
     - timing model of each corner
   * - ``jilin_bsp_SS.spef``, ``jilin_bsp_TT.spef``, ``jilin_bsp_FF.spef``
     - extracted parasitics of each corner
   * - ``jilin_bsp.v``
     - netlist for simulation, without fillers, taps and decaps
   * - ``jilin_bsp_pg.v``
     - netlist with supply connections and every instance, for LVS and power
       analysis
   * - ``jilin_bsp_func.sdc``, ``jilin_bsp_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``jilin_bsp_pins.csv``
     - pin order as placed

Corners
-------

We name the corners as the kit's Liberty files end. The SRAM macros have a
typical view only, which is used at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Parasitics
   * - SS
     - 0.63 V, 100 C
     - typical (nominal 0.7 V, 25 C)
     - ``rcx_patterns.rules``
   * - TT
     - 0.70 V, 25 C
     - typical (nominal 0.7 V, 25 C)
     - ``rcx_patterns.rules``
   * - FF
     - 0.77 V, 0 C
     - typical (nominal 0.7 V, 25 C)
     - ``rcx_patterns.rules``

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. They are written per corner so that a top flow can read one for
each corner by name.

How the views are made
----------------------

Each step runs in its own session and stops with a non-zero exit on a missing
input or a tool error. A view appears under its own name only after its step
has written and checked it, so a failed step leaves no empty or partial view.

- The GDS is copied from ``final.gds`` after a KLayout check that its only top
  cell is ``jilin_bsp``, that its bounding box is the die and that the only
  cells without layout are the SRAMs.
- The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, and
  both netlists from ``write_verilog`` on the same database. The step fails
  unless the LEF has a pin for every port and its outline is the die at the
  origin.
- We give each corner one OpenROAD session with only that corner's libraries
  loaded. It extracts the routed database with the kit's OpenRCX rules, writes
  the SPEF, reads it back and writes the timing model with
  ``write_timing_model``. With several corners in one session the tool merges
  their arrivals, and the FF model would carry the SS clock-to-output, which
  hides hold misses at the top.
- The model session declares only ``clk`` on its port, with no driving cell.
  ``write_timing_model`` would otherwise add the delay of a driving cell on the
  clock port to every arc. The supply ports are rewritten as ``pg_pin`` groups
  with a voltage map.
- The three models are then read back in a fresh OpenSTA session, which prints
  a few arcs and fails unless the clock-to-output of ``res_valid`` falls from
  SS to TT to FF.
- Each mode's constraints are read on the routed database with the SS
  parasitics and written back with ``write_sdc``.
- The pin order is read from the database.

The corners can run in parallel:

.. code-block:: sh

   make -j3 views

``VIEWS_PARASITICS=estimate`` lets the timing steps run on a database without
detailed routing, with placement estimates. It serves only as a dry run of the
scripts, and its files are no hand-off.

Clock insertion delay
---------------------

The top balances its tree to the block's registers, not to its ``clk`` pin.
The table gives the mean arrival over the registers of ``clk`` and
``lite_clk`` after the ``clk`` pin. Each arrival is the mean of the early
and late arrival at the register's clock pin, as the port budgets use it.
The top's clock must reach the block's ``clk`` pin earlier than its own
registers by the mean at each corner.

.. list-table:: Register clock arrival after the ``clk`` pin, base (ps)
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest
     - Latest
   * - SS
     - 298.7
     - 273.6
     - 338.2
   * - FF
     - 179.4
     - 159.5
     - 233.1

The figures were measured by the project's skew check on the extracted base
layout over 9,237 registers (9,185 of ``clk`` and 52 of ``lite_clk``), with
the constraints' driving cell (``BUFx4_ASAP7_75t_R``) on ``clk``.
The sign-off command reports the mean arrival of each clock's registers at
every corner, TT included. Its figures from the release run agree with the
skew check's to within 0.1 ps, and the ECO revisions, which keep the base tree
and add a few sinks to existing leaves, move them by at most 1.1 ps.

.. list-table:: Mean register clock arrival after the ``clk`` pin, sign-off (ps)
   :header-rows: 1

   * - Revision
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``lite_clk`` SS
     - ``lite_clk`` TT
     - ``lite_clk`` FF
   * - base
     - 298.7
     - 221.4
     - 179.4
     - 300.7
     - 221.9
     - 178.4
   * - eco1
     - 299.3
     - 221.8
     - 179.7
     - 301.8
     - 222.6
     - 178.9
   * - eco2
     - 299.0
     - 221.6
     - 179.6
     - 300.8
     - 222.0
     - 178.4

Port timing windows
-------------------

Every budget below is the share of the cycle that the top may use outside the
block, counted from the clock edge at the block's registers. With the tree
balanced as above, that is the edge at the top's own registers. Inputs must
arrive no later than the budget after the edge and must not change before it
(minimum input delay 0). Outputs are valid at the block pin no later than the
period less the budget, and do not change before the edge (minimum output
delay 0). The budgets are derived in the specification (jilin-bsp
specification, Timing budget).

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock, period (ps)
     - Budget outside (ps)
     - Inputs arrive by (ps)
     - Outputs valid by (ps)
   * - Issue, response
     - ``iss_*``, ``rsp_*``
     - ``clk``, 1,176
     - 470
     - 470
     - 706
   * - Stream
     - ``str_*``
     - ``clk``, 1,176
     - 640
     - 640
     - 536
   * - Results
     - ``res_*``
     - ``clk``, 1,176
     - 530
     - 530
     - 646
   * - Clock phase, core reset, test
     - ``lite_phase``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, 1,176
     - 588
     - 588
     - 588
   * - AXI4-Lite
     - ``cfg_*``
     - ``lite_clk``, 2,352
     - 1,180
     - 1,180
     - 1,172
   * - AXI4-Lite reset
     - ``lite_rst_n``
     - ``lite_clk``, 2,352
     - 1,176
     - 1,176
     - none

In shift mode ``scan_en`` is held at 1 and every port has 4,000 ps of the
10,000 ps scan clock outside, so inputs arrive by 4,000 ps and outputs are
valid by 6,000 ps. Inside the block the budgets are timed with 35 ps of setup
and 8 ps of hold uncertainty and 5% on-chip variation, at SS and FF.

``lite_clk`` rises on the ``clk`` edges that coincide with the SoC's AXI4-Lite
clock, so an AXI4-Lite path at the top is a two-cycle path on the core clock
with a one-cycle hold relationship.

``lite_phase``
--------------

The top drives ``lite_phase`` high in the core cycle that begins with each
rising edge of its AXI4-Lite clock and low in the other, so it toggles at
every ``clk`` edge. The block registers it once and gates ``clk`` with it,
and ``lite_clk`` rises on the same ``clk`` edge as the SoC's AXI4-Lite clock.
A ``lite_phase`` one cycle late moves ``lite_clk`` by a core cycle, which
timing analysis at either level cannot see. The top should check the phase in
simulation, for example that every change of a ``cfg_*`` output follows a
rising edge of its AXI4-Lite clock.

- ``lite_phase`` must toggle whenever ``clk`` runs, through both resets too,
  because the phase register has no reset and ``lite_clk`` keeps running.
- After power-up, ``lite_clk`` is in phase after the first two ``clk`` edges
  with ``lite_phase`` toggling. The same holds after scan shift, because the
  phase register is a scan flop and holds shift data.
- In shift mode ``scan_en`` opens every clock gate, and ``lite_clk`` follows
  ``clk``.

Reset sequence
--------------

Both resets are synchronous and active low, ``rst_n`` to ``clk`` and
``lite_rst_n`` to the SoC's AXI4-Lite clock. Either can be applied alone, and
the other domain keeps running. At power-up the top starts ``clk`` with
``lite_phase`` toggling, then holds both resets low for at least their minimum
length. They may be released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - issue unit, lanes, rings, stream banks, packer, counters, and eco1's
       ``PROFILE``
     - configuration registers except eco1's ``PROFILE``, context bank contents
   * - ``lite_rst_n``
     - 4 AXI4-Lite cycles
     - AXI4-Lite handshakes, configuration registers
     - all core state

The core reset takes effect in steps, with edge E the first to sample
``rst_n`` low and edge R the first to sample it high:

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports
   * - after E
     - ``iss_ready``, ``str_tready``, ``rsp_valid`` and ``res_valid`` low
   * - first AXI4-Lite edge after E
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low
   * - E+4
     - core logic in reset, transfers in flight dropped
   * - R+4
     - core logic out of reset
   * - R+5 at the latest
     - ``iss_ready`` and ``str_tready`` high
   * - first AXI4-Lite edge from R+4
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` high
   * - R+6 or R+7
     - AXI4-Lite transfer held during the reset accepted, if no earlier
       response is waiting

A write accepted on AXI4-Lite before the ready outputs fall takes effect
before the core is reset. While ``lite_rst_n`` is low the AXI4-Lite ready and
valid outputs are low. The full rules are in the interface document
(jilin-bsp interface, Resets).

Timing models
-------------

The models cover the functional mode. Each output has a clock-to-output arc
from ``clk`` as a table over its load, and each input has setup and hold
values against ``clk``. Both count from the ``clk`` pin and include the
block's clock insertion delay. The top's tree still gives that pin the
insertion delay above as an early offset, so that the block's registers line
up with the top's and the port budgets hold.

- The models carry no derate and no clock uncertainty, because
  ``write_timing_model`` sets them aside. The top applies its own on-chip
  variation to the block's arcs.
- A clock-to-output arc is the latest arrival at its corner. Hold at the top
  against the FF model is therefore read on the late arrival, which is exact
  for a port driven straight from a flop and optimistic by the spread of the
  paths for any other.
- The AXI4-Lite ports (``cfg_*``) are timed inside the block against
  ``lite_clk``, which a Liberty model cannot hold. Their arcs are against
  ``clk`` through the ``lite_clk`` gate.
- Scan shift is not modelled. The top times shift mode flat, from
  ``jilin_bsp.v``, the SPEF and ``jilin_bsp_shift.sdc``.

Constraints
-----------

The SDC files give the block's interface budget as sign-off reads it. The
budgets count from the mean clock arrival at the block's registers, so each
``set_input_delay`` and ``set_output_delay`` carries a ``-reference_pin`` on
the register clock pin nearest that mean at SS. Such a file can only be read
with the block's netlist, which is how the top times the block flat. The
helper procedures of the project's own constraints are expanded, so the files
stand alone. Times are in ps and loads in fF, and each file begins with the
matching ``set_units``. The three revisions use the same constraints, and each
revision's files carry reference pins measured on its own database.

Netlists
--------

``jilin_bsp.v`` leaves out every cell that has only supply pins (fillers,
taps and decaps). Tie cells, clock gates and the SRAM instances
(``fakeram_256x128``, ``fakeram7_256x32``) stay in, and the SRAMs need the
kit's Verilog models. ``jilin_bsp_pg.v`` keeps every instance with its
``VDD`` and ``VSS`` connections. The scan chains are stitched in the layout,
so both netlists contain them, while the RTL drives ``scan_out`` low.

Power
-----

The top feeds the block through its M9 straps, which run north to south over
the full height of the die and end at its north and south edges. The grid
below them is a mesh of M8 straps of the same width and pitch running east to
west, and M1 and M2 rails.

.. list-table:: M9 supply straps
   :header-rows: 1

   * - Rail
     - Straps
     - Width (um)
     - Centres, x (um)
   * - ``VDD``
     - 21
     - 1.6
     - 7.4 to 223.4, every 10.8
   * - ``VSS``
     - 21
     - 1.6
     - 2.0 to 218.0, every 10.8

The block's IR drop assumes flip-chip bumps at 43.2 um, four strap pitches,
in a checkerboard of 5 by 3 with 20 um pads. Each bump feeds the two straps
of its rail 5.4 um either side of its centre, at three points 6 um apart along
them. The analysis holds these 48 ``VDD`` and 42 ``VSS`` points at the ideal
supply. The block's figure holds for this pattern only, and a top with other
bump positions over the block must run the block's analysis again with them.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Rail
     - Bumps
   * - ``VDD``
     - (23.6, 27.6), (110.0, 27.6), (196.4, 27.6), (66.8, 70.8),
       (153.2, 70.8), (23.6, 114.0), (110.0, 114.0), (196.4, 114.0)
   * - ``VSS``
     - (72.2, 27.6), (158.6, 27.6), (29.0, 70.8), (115.4, 70.8),
       (201.8, 70.8), (72.2, 114.0), (158.6, 114.0)

The specification's limit of 3% static IR drop per rail covers the block and
the top together, because their drops add. The block takes its own drop from
the bumps to its cells as its share, and the top keeps the rest for the drop
up to the bumps.

.. list-table:: Static IR drop at SS (0.63 V), base
   :header-rows: 1

   * - Rail
     - Block's share
     - Top's remainder
     - Worst point in the block
   * - ``VDD``
     - 2.14% (13.5 mV)
     - 0.86% (5.4 mV)
     - clock buffer of lane 2
   * - ``VSS``
     - 2.82% (17.7 mV)
     - 0.18% (1.2 mV)
     - context bank of lane 5

The block's figures come from the sign-off's static analysis of the base
layout on the power of the sustained workload (44.9 mW at SS). eco1 and eco2
give the same drop on both rails (2.82% and 2.14%), from the same analysis
of each revision's layout.

Scan chains
-----------

Sixteen chains, chain k from ``scan_in[k]`` to ``scan_out[k]``, shift at
10 ns with ``scan_en`` high. Chains 0 to 11 run through the lanes, two a lane
(lane L on chains 2L and 2L+1), and chains 12 to 15 through the rest of the
block. The SDFH scan flop has only an inverted output, so every chain inverts
at each flop.

.. list-table:: Flops per chain
   :header-rows: 1

   * - Chains
     - Base
     - eco1
     - eco2
   * - 0, 2, 4, 6, 8, 10
     - 583
     - 583
     - 583
   * - 1, 3, 5, 7, 9, 11
     - 584
     - 584
     - 584
   * - 12
     - 558
     - 559
     - 558
   * - 13, 15
     - 559
     - 559
     - 559
   * - 14
     - 559
     - 559
     - 565

eco1 puts its ``PROFILE`` register after the control register
(``u_regs/control_q``) on chain 12. eco2 puts each bank's three counter flops
after the bank's arbiter register ``last_grant_q[0]`` on chain 14. Each
insertion adds inverting stages, so the polarity past it changes.

Pin order
---------

``jilin_bsp_pins.csv`` has one row per signal pin, clockwise from the
south-west corner: the west edge upward, the north edge left to right, the east
edge downward and the south edge right to left. The M9 supply straps follow
as area pins. The supplies also have pin shapes on M1, M2 and M8, which are
given only in the abstract.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``order``
     - position in the list, from 1
   * - ``pin``
     - port name, one row per bit
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``side``
     - ``west``, ``north``, ``east``, ``south``, or ``area`` for a supply strap
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape, from the lower left corner of the die
   * - ``width_um``, ``height_um``
     - size of the pin shape

Typical-only SRAM views
-----------------------

The SRAM macros have typical views only. Inside the block their delays are
derated by 10% early and late at every corner. The figures of these notes
rest on them as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on the SRAM views
   * - clock insertion delay
     - only through the load of the eight SRAM clock pins, which is the
       typical one at every corner
   * - port timing windows, Liberty port arcs
     - no, because the SRAMs are registered on both sides and no port arc
       passes through one
   * - setup and hold slack of paths into and out of the SRAMs, SRAM clock
       offsets
     - yes, estimates
   * - IR drop and the block's share of it
     - yes, an estimate: the SRAM power is the specification's assumption
       of 3 mW a stream bank and 1.5 mW a context bank
   * - scan chains, supply straps, bump pattern, pin order
     - no

Known limits
------------

- The kit has no layout for the SRAM macros. ``jilin_bsp.gds`` holds them as
  empty cells named ``fakeram_256x128`` and ``fakeram7_256x32``, which the
  top's GDS merge must fill.
- The abstract blocks M1 to M9 over the whole block, so the top routes nothing
  across it.
- In the layout each ``scan_out`` is driven from its chain's last flop and
  has no defined value in functional mode.
- The views of release 1.2 come from the databases of its release run, and
  those of release 1.3 (``jilin_bsp8`` and its two revisions) from the
  databases that its sign-off and release runs judged (run record Stopped
  decoder). Their sign-off verdicts and every open item are listed in the
  README; release 1.3 carries the derivative's floorplan-check miss
  (utilization 44.0% on its placed database against 46 +/- 2).
- To reach the specification's bin rate, host software issues the lanes'
  operations in the order of the cycle at which each lane reaches them and
  gives every lane work up to the same cycle, as the workload does (jilin-bsp
  specification, Throughput).

Eight-lane derivative jilin_bsp8
--------------------------------

``jilin_bsp8`` is a second macro built from the same RTL at eight lanes, for
pipes that decode eight substreams, and can sit beside ``jilin_bsp`` in one
SoC. Its ports, pin sides, pin layers, clocks, modes and port budgets are the
base's, so the port timing windows, the reset sequence and the
``lite_phase`` rule above apply to it unchanged. The derivative has the
base's arbitration (a refill wins over a DMA write) and no ``PROFILE`` bit,
and reads ``ID`` 0x4253_3801. Its two revisions are described below.

It is released as release 1.3, laid out from the mended lane decoder, which
replaces release 1.1 (that release holds the stopped-decoder fault). Its
figures come from the sign-off run of its layout at commit 032f9f0 (run
record Stopped decoder, section Derivative from the mended decoder):

.. list-table::
   :header-rows: 1

   * - Item
     - jilin_bsp8
   * - Outline
     - 256.608 by 160.38 um (41,155 um2), die and core coinciding
   * - Macros
     - 8 context banks (fakeram7_256x32), flush with the north and south
       edges, and 2 stream banks (fakeram_256x128) at the centre
   * - Signal pins
     - the base's 509 ports on the same edges and layers, spread over the
       derivative's edges by the same script
   * - Bumps
     - 6 by 4 checkerboard at 43.2 um, 12 a rail, pads over two M9 straps
       each at x = 23.6 + 43.2 k um (VDD straps 18.2 and 29.0 + 43.2 k,
       VSS straps 5.4 um east of them), rows at y = 15.6 + 43.2 r um
   * - Straps
     - the base's grid: M9 and M8 at 10.8 um pitch, M5 straps, M1 and M2 rails
   * - Static IR drop
     - 2.70% on VSS and 2.69% on VDD at the bumps, with 3 mW a stream bank
       and 1.5 mW a context bank (18 mW of SRAM load), which leaves the top
       0.30% of the 3% budget on VSS
   * - Clock insertion delay
     - mean register arrival after the ``clk`` pin of 288.9 ps at SS,
       215.0 ps at TT and 175.0 ps at FF (``lite_clk`` registers 309.6,
       226.0 and 180.8 ps), from sign-off; the top's clock must reach
       ``clk`` earlier than its own registers by that mean
   * - SRAM clock pins
     - -1.9 to +20.7 ps at SS and -13.4 to +25.7 ps at FF from the register
       mean
   * - Scan
     - 16 chains on the base's scan ports, twelve of 778 flops and four of
       592 or 593
   * - Longest DMA write wait
     - 8 cycles on the eight-lane workload (6 on the base); 184 cycles when
       the four lanes of a bank drop 46 words each at one ``LANE_START``

The hand-off views are those of the base (GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF per corner, SDC per mode, pin order), written by
``make bsp8-views`` with the macro, cell and module name ``jilin_bsp8`` in
every file and file name, so that both macros can sit in one SoC. Hold at FF
inside the derivative is +8.9 ps (the base's +4.5 ps).

The DMA owner must allow for the second figure. A ``LANE_START`` that makes
the lanes of a bank drop the rest of their substreams holds writes to that
bank, and through the stream input's buffer to the other bank, for the whole
drop, because every refill wins over a write. Software that starts four lanes
of a bank at once mid-substream should expect ``str_tready`` low for that
long.

Revisions of jilin_bsp8
~~~~~~~~~~~~~~~~~~~~~~~

The eight-lane macro takes the same two changes as the base, each as a
revision of release 1.3's database of ``jilin_bsp8`` on its own. Every view of a revision
keeps the macro name ``jilin_bsp8``, so software tells them apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Revision
     - ``ID``
     - Change
     - Database
   * - ``jilin_bsp``
     - base, eco1, eco2
     - 0x4253_5001, 5002, 5003
     - see Revisions above
     - ``build/flow/``, ``build/eco/ecoN/``
   * - ``jilin_bsp8``
     - derivative (release 1.3)
     - 0x4253_3801
     - none
     - ``build/bsp8/flow/final.odb``
   * - ``jilin_bsp8``
     - ``jilin_bsp8_eco1``
     - 0x4253_3802
     - bypass alignment, as eco1
     - ``build/bsp8/eco1/final.odb``
   * - ``jilin_bsp8``
     - ``jilin_bsp8_eco2``
     - 0x4253_3803
     - DMA write priority, as eco2
     - ``build/bsp8/eco2/final.odb``

At eight lanes four refill requesters share each stream bank. With
``jilin_bsp8_eco2`` a DMA write wins after four waited cycles, and an eligible
refill loses at most 3 cycles (2 on the six-lane eco2). The bench measured:

.. list-table::
   :header-rows: 1

   * - Case
     - ``jilin_bsp8`` write wait
     - ``jilin_bsp8_eco2`` write wait
     - ``jilin_bsp8_eco2`` refill wait
   * - eight-lane workload
     - 8 cycles
     - 4 cycles
     - 3 cycles
   * - four lanes of a bank dropping 46 words each at one ``LANE_START``
     - 184 cycles
     - 4 cycles
     - 3 cycles

``jilin_bsp8_eco1`` adds the ``PROFILE`` register and its read path and about
15 cells to each lane: 191 instances on release 1.3's database of
``jilin_bsp8``, 14 of them hold buffers (``jilin_bsp8_eco2`` 32, one of them
a hold buffer), none moved. Both revisions pass sign-off and the release
bars (run record Stopped decoder, section Revisions of the mended
derivative):

.. list-table::
   :header-rows: 1

   * - Item
     - ``jilin_bsp8_eco1``
     - ``jilin_bsp8_eco2``
   * - Mean register arrival after ``clk`` at SS, TT, FF
     - 288.9, 215.0, 175.0 ps
     - 288.9, 215.0, 175.0 ps
   * - Mean ``lite_clk`` register arrival at SS, TT, FF
     - 310.3, 226.6, 181.4 ps
     - 310.1, 226.4, 181.2 ps
   * - Static IR drop, VSS and VDD
     - 2.70%, 2.69%
     - 2.70%, 2.69%
   * - Setup at SS; hold at FF
     - +16.0 ps; +7.7 ps
     - +16.1 ps; +7.8 ps
   * - Clock to ``res_valid`` at SS, TT, FF (Liberty)
     - 475.9, 347.3, 275.6 ps
     - 475.8, 347.2, 275.6 ps

The pin order and LEF pins of both revisions' views equal the derivative's.
The SRAM clock pin offsets above were read on the derivative only.
