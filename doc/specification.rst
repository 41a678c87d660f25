jilin-bsp specification
=======================

jilin-bsp is the CABAC bitstream coprocessor of the video decoder SoC. It
decodes up to six H.265 or H.266 substreams at once (tiles or wavefront
rows), one per lane, under the control of the SoC's RV32 control core. The SoC
holds two copies, one per decode pipe. The block is built in ASAP7 at 850 MHz
as one flat level, ``jilin_bsp``, with eight SRAM macros. The ports, operations
and registers are given in the interface document (jilin-bsp interface), and
the signals between units in the unit document (jilin-bsp unit interfaces).

Data flow
---------

The host sends 64-bit operations on the issue port. The issue unit
(``bsp_issue``) registers each one, holds it in a three-entry skid FIFO when it
cannot be sent, and broadcasts it to the lanes of its mask once each of them
has a free queue entry. Each lane (``bsp_lane``) decodes context-coded,
bypass and terminate bins and raw bits from its own substream and puts one
16-bit value per decode operation into its result FIFO. The packer
(``bsp_packer``) keeps the masks of the operations in flight in issue order and
returns one 128-bit word per operation on the result port.

The SoC DMA writes 128-bit bitstream words with a lane destination on the
stream port. The stream input (``bsp_stream_in``) writes them into per-lane
rings in two stream banks (``bsp_stream_bank``), and each bank refills its three
lanes from the rings through an arbiter. Configuration, status and counters
(``bsp_regs``) are on AXI4-Lite.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Contents
   * - Lane
     - ``bsp_lane``
     - 6
     - operation queue, sequencer, context window, arithmetic decoder, bit
       window, result FIFO, clock gate, context bank
   * - Context bank
     - ``bsp_ctx_ram``
     - 6
     - fakeram7_256x32 wrapper, one per lane
   * - Issue
     - ``bsp_issue``
     - 1
     - input register, skid FIFO, broadcast, queue credits, scalar response
   * - Stream input
     - ``bsp_stream_in``
     - 1
     - skid buffer, ring write pointers
   * - Stream bank
     - ``bsp_stream_bank``
     - 2
     - arbiter, ring read pointers, last-word flags, refill register
   * - Stream bank SRAM
     - ``bsp_stream_ram``
     - 2
     - fakeram_256x128 wrapper
   * - Packer
     - ``bsp_packer``
     - 1
     - 48-entry order FIFO, gather, result register
   * - Registers
     - ``bsp_regs``
     - 1
     - AXI4-Lite slave, configuration, status, counters
   * - Clock gate
     - ``bsp_clock_gate``
     - 14
     - ICG cell wrapper: one per lane, two per stream bank (SRAM clock and
       data registers), one each for the data registers of the issue unit,
       stream input and packer, one for ``lite_clk``

Lane
----

A lane runs one operation at a time from its four-entry queue, so that the
next operation starts in the cycle after the last bin of the previous one.

- Context-coded bins use a two-cycle loop. Stage A selects the entry from the
  eight-entry window, computes the LPS range, subtracts it from the range and
  compares the result with the offset. Stage B updates range and offset,
  renormalizes by a leading-zero count and a shift that takes new bits from
  the look-ahead register, updates the context and writes it back. The next
  bin's stage A follows, so a run on one entry needs no bypass. For H.266 the
  LPS product needs the state sum of the next entry, which is formed during
  stage B so that stage A stays within the period.
- Bypass bins are decoded four per cycle. The offset, extended by the next four
  bits, is compared in parallel with the range times 1 to 15, which gives the
  four bins as a quotient and the new offset as a remainder. A chain of four
  compare-and-subtract steps would take about 1,200 ps at SS.
- Terminate bins use the context path with a fixed LPS range of 2. A decoder
  that is already stopped keeps its range on a terminate bin, so every later
  terminate bin is 1 and the first bin of a later run is as the interface
  defines it.
- The bit window holds 256 bits in two 128-bit halves. A half that has been
  consumed asks its bank for the next ring word. An aligned look-ahead register
  is kept one cycle ahead of the decoder, so the loop never sees the 256-bit
  extract.
- The context window holds eight 32-bit entries in flops. Each entry is loaded
  from and stored to the lane's context bank on its own, in the background,
  while the loop decodes from other entries. A busy bit per entry holds back a
  bin that needs an entry still in transfer. A whole-window swap would stop
  the loop for 16 cycles on the single-port bank.
- The result FIFO holds eight values and is bypassed when empty. With a single
  result register a lane would wait behind the slowest lane of an earlier
  operation, and a workload of short runs would reach only about 57% of peak.

Latency of one operation
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - issue input register
   * - 2
     - broadcast register (operation and mask)
   * - 3
     - lane queue or direct start
   * - 4, 5
     - stage A and stage B of the first bin
   * - 6
     - lane result FIFO output register
   * - 7
     - packer output register, ``res_valid``

Throughput
~~~~~~~~~~

Peak throughput is one context-coded bin per lane every two cycles, or
``LANES`` / 2 bins a cycle for the block. We measure the rate over the decode
window, from the acceptance of the first operation that returns a result to
the transfer of the last result, as context-coded bins decoded over
``LANES`` / 2 bins a cycle. It must be at least 80% of peak on the workload
below, with ``res_ready`` low one cycle in eight throughout.

The workload is what a host sends when every lane decodes its own substreams:

- Lanes 0 to 2 decode wavefront rows of an H.266 picture and lanes 3 to 5
  tiles of an H.265 picture, each lane several substreams in turn. A
  substream holds 12 to 20 CTUs of 10 to 20 context-coded runs. A terminate
  bin of 0 closes each CTU, a terminate bin of 1 the substream, and
  ``LANE_START`` begins the next.
- Nearly every operation names one lane. A context-coded run of 1 to 16 bins
  is followed by a bypass run about one time in three, so that about a
  quarter of the bins are bypass bins, as in residual coding.
- Every fourth run, one window entry that the run does not use is stored and
  loaded again from another address.
- Before an H.266 lane starts its next row, the host reads the eight current
  contexts of the lane with the row above by ``CTX_READ`` and writes them into
  the lane's bank (wavefront copy).
- The DMA writes bursts of 16 words to a lane whenever ``RING_LEVEL`` leaves
  room for them, while the lanes decode. Every ring wraps at least twice, and
  DMA writes meet refills in both banks.
- The host merges the lanes' operations in the order of the cycle at which
  each lane reaches them, counting two cycles a context-coded or terminate
  bin, four bypass bins a cycle, eight cycles a change of substream and
  nothing for window transfers, and gives every lane work up to the same
  cycle.

Each ``CTX_READ`` holds the issue
port until its response has been taken, and the first of a copy waits until
the lane with the row above has finished its queued operations, so wavefront
copies cost rate in every lane. Bypass runs cost rate too, since the rate
counts only context-coded bins.

Stream rings and refill
-----------------------

Each bank holds the rings of three lanes, 64 words of 128 bits each, at word
addresses ``64 * (lane mod 3)`` onwards. The bank has room for four rings, so
an eight-lane build uses the same bank. The SRAM has one port, shared by the
DMA write and the refill reads of its lanes. A refill wins over the write, and
refills are served round robin. A refill request takes part only while its
ring holds a word, since a refill of an empty ring would otherwise win every
cycle and block the write that fills it.

A lane consumes at most 4 bits per cycle (four bypass bins, or up to 7 bits
of renormalization every two cycles for context-coded bins). A lane therefore
needs a word at most every 32 cycles, and a bank's three lanes at most one
refill every 11 cycles, which leaves at least ten of eleven bank cycles to the
DMA. A lane asks for a word while a full half of its window is free, so a
refill that waits behind two others still arrives in time.

Each ring word has a last-word flag, set from ``str_tlast``. After a lane has
taken a word with the flag it takes no more until the next ``LANE_START``,
and its look-ahead reads zeros past that word. ``LANE_START`` first discards
the rest of the previous substream up to its last word if the lane has not
reached it, then begins at the next word. A refill taken ahead of need can
therefore never take the first word of the next substream.

Clocks
------

``clk`` is the core clock at 1,176 ps. ``lite_clk``, the AXI4-Lite clock at
2,352 ps, is made inside the block by a clock gate on ``clk``, enabled by
``lite_phase`` registered once. ``lite_phase`` is high in the core cycle that
begins with each rising edge of the SoC's AXI4-Lite clock. The phase register
samples it at that edge, the gate's latch opens in the low phase that follows,
and the gate passes the next ``clk`` edge, which is the SoC's next AXI4-Lite
edge. So ``lite_clk`` rises with the SoC's clock. With the phase one cycle
late, the block would sample AXI4-Lite inputs one core cycle after the SoC
launches them, 4 ps short of the 1,180 ps outside delay, and timing analysis
would not show it, because the generated clock assumes the phase.

``lite_clk`` is a branch of the core tree, so the tree builder balances it with
the core registers, and every path between the two domains is an ordinary
synchronous path. There is no asynchronous crossing. The phase register has no
reset, so ``lite_clk`` runs through both resets.

In shift mode ``scan_en`` is 1, every clock gate's test enable is
``scan_en``, and ``clk`` at 10 ns clocks every chain, ``lite_clk`` included.

Skew
~~~~

The skew target of 80 ps covers every register of ``clk`` and ``lite_clk``
together, at SS and at FF. We measure it on the extracted layout as the spread
of the mean of the early and late arrival at each register's clock pin, which
is the arrival that the port budgets count from.

The flow balances the tree twice by threshold flavour alone, which moves no
cell: after the tree is built, on placement estimates, whole branches that
arrive early or late change flavour; after the post-route closure, on
extracted parasitics, the skew trim steps single clock buffers and gates one
flavour, the topmost one above the earliest or latest register whose
registers all lie on that side of the mean, as long as the spread narrows and
setup at SS keeps 10 ps.

The SRAM clock pins hang on the same tree but are not balanced with the
registers. Each is tapped about 20 ps ahead of the registers of its unit, to
lend time to its 50 ps input hold, and the tap is chosen by timing the nearest
branches with the SRAM's own load on them. The offset of each SRAM clock pin
from the register mean must stay within 50 ps either way, at SS and at FF:

- Late by 50 ps, an SRAM input needs 100 ps of hold delay at FF, about five
  small buffers, which the 6 um keep-out on the pin edge has room for.
- Early by 50 ps, the address and write data lose 50 ps of setup and the read
  data gains it. Sign-off times both with the offsets in place.

Sign-off's skew figure takes the latest late arrival against the earliest
early one with the 5% derates, over the SRAM pins too, so it reads about 30 ps
above the register skew.

Resets
------

Both resets are synchronous and active low. Every flop has a synchronous
reset, or none where it holds only data qualified by a valid bit, since the
ASAP7 scan flops have no asynchronous reset.

``rst_n`` passes through four flops on the ungated tree before it reaches the
core logic. The first stage lowers the AXI4-Lite ready outputs at the next
AXI4-Lite edge. The configuration write accepted last, at that edge, at most
two core cycles after ``rst_n`` is sampled low, reaches the core one cycle later,
one cycle before the fourth stage resets the core. A write that the block
accepts is therefore never lost. Without the delay, a write accepted at the
AXI4-Lite edge after the reset began would be answered OKAY and take effect
nowhere.

The minimum length of ``rst_n`` is 8 core cycles. The longest state that it
must clear is the lane pipeline and a refill in flight (three cycles from grant
to capture), and the reset must also reach every lane through its clock gate,
whose enable includes the reset itself one cycle after it arrives. Eight cycles
leave margin over both. The minimum length of ``lite_rst_n`` is 4 AXI4-Lite
cycles, enough to clear a write address, write data and response in the
AXI4-Lite slave.

Clock gating and idle power
---------------------------

Idle power must stay within 15% of the workload's standard-cell power, so the
clock stops wherever nothing is happening.

- Each lane has a clock gate at its root. It is enabled while the lane holds
  an operation, a result, a pending response or a background transfer, while
  the broadcast register addresses the lane (one cycle ahead of new work),
  while its bank has granted a refill that has not yet arrived, and while the
  core is in reset. A refill request that waits for an empty ring does not
  enable it, so lanes stop at the end of a picture even with their windows
  half empty.
- Each stream bank has a clock gate on its SRAM clock, enabled by any access
  request.
- The data registers of the stream banks, issue unit, stream input and packer
  have a clock gate of their own in each unit. It is enabled while the unit
  has work: an SRAM access or read data in a bank, an offered, held or
  broadcast operation or a response being collected in the issue unit, an
  offered beat in the stream input, and an order pushed, stored, at the head
  or in the skid register in the packer.
- The control registers of these units (valid flags, pointers, counters and
  arbiter state) and ``bsp_regs`` stay on the ungated tree.

In standby only the ungated tree, about 300 control flops and leakage remain.
The first routed pass, with only the lane and SRAM gates, idled at 28.6% of
the workload's standard-cell power, because about 2,000 data flops of the
banks, issue unit, stream input and packer stayed clocked.

The gated branches make lane and bank registers later than the issue and
packer registers, so bank-to-lane and lane-to-packer paths carry hold risk.
The SRAM inputs also need 50 ps of hold. The clock tree run decides between
hanging the SRAM clock pins early on the register tree and hold buffers at
their inputs.

Timing budget
-------------

At SS (0.63 V, 100 C) the period of 1,176 ps loses 35 ps to setup
uncertainty, about 60 ps to a flop's clock-to-output and setup, and 5% of the
rest to on-chip variation. About 990 ps of logic remain between flops. The
SRAMs' typical-only views are derated by 10%, so their 218 ps clock-to-output
counts as 240 ps, and the refill and context read data are registered before
any logic.

Ports with a 470 ps budget (issue, response) or 640 ps budget (stream) enter
or leave a flop directly, with no logic in between, because only 700 ps or 530
ps remain on the inside. The result port (530 ps) is driven straight from the
packer's output register. The AXI4-Lite port has 1,180 ps of its 2,352 ps
cycle outside.

Size
----

The lane count ``LANES`` may be 6 to 8 and was set from the first synthesis
to come nearest the 50,000-cell estimate. At eight lanes the netlist counted
114,134 cells, about 12,600 a lane against the 5,300 of the estimate, so
``LANES`` is 6. ASAP7 has no enable flops, so every held register bit carries
a multiplexer, and the 256-bit bit-window extract and the fifteen range
multiples of the bypass cost about 2,000 cells each.

.. list-table:: Synthesis at LANES = 6 (cells, hierarchy kept)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``bsp_lane`` (lane 0, with its bit window, decoder, tables and window)
     - 12,086
   * - ``bsp_issue``
     - 2,237
   * - ``bsp_packer``
     - 2,735
   * - ``bsp_stream_bank`` (bank 0, bank 1)
     - 2,578, 2,621
   * - ``bsp_stream_in``
     - 1,629
   * - ``bsp_regs``
     - 920
   * - ``jilin_bsp`` total
     - 88,243

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall, and its outline is set
from the first synthesis at 46% utilization, counted as the standard-cell area
over the core less the macros and their halos. The six-lane netlist holds
10,330 um2 of cells and 11,074 um2 once its 9,237 flops are scan flops. The
macros with their halos, clipped at the die edge, block about 8,080 um2. The
core is therefore 11,074 / 0.46 + 8,080 = 32,150 um2, or 226.8 by 141.75 um
(525 rows of 0.27 um and 4,200 sites of 0.054 um). Die and core coincide so
that the context banks can sit flush with the die edge.

- The two stream banks (16.72 by 84 um) sit back to back at the centre. Bank 0
  is in R0 with its pins facing the west lanes, bank 1 in MY facing the east
  lanes. Write data pins face the stream input above, read data pins face the
  lanes.
- Lanes 0 to 2 are placed in the west half and lanes 3 to 5 in the east half,
  with the 50 um bank column between the halves. Each half is divided into
  three full-height tiles about 29.5 um wide, one for each lane's context bank
  (8.36 by 42 um). The bank is flush with the north die edge for even lanes and
  the south edge for odd lanes, pins facing the lane logic. The plan's two rows
  of two tiles a half apply to an eight-lane build.
- The lanes have no placement regions. The global placer places each lane as
  one cluster near its context bank, and the clusters reach into the
  neighbouring tiles. At global route about 40% of a lane's cells lie in its
  own tile, and their mean distance from the lane's context bank is 24 to
  41 um. Regions that held every lane in its own tile made the wire length and
  the setup slack worse and moved the lanes further from their banks (run
  record Lane locality).
- The issue unit is placed at mid-height in the west half next to its pins on
  the west edge, and the packer at mid-height in the east half next to its pins
  on the east edge. The stream input is above the banks at the north edge, and
  ``bsp_regs`` and the clock root are below the banks at the south edge.
- Every macro has a 2 um halo, 6 um on its pin edge. The channels between
  macros and the die edge carry soft blockages.
- Pins on the west and east edges use M4 and M6, on the north and south edges
  M5 and M7, each over the segment that faces its unit.
- Power uses M1 and M2 rails, a mesh on M8 and M9, and M5 straps over each
  macro for its M4 supply pins. Signals route on M2 to M7.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 885330f, after the data clock gates that the
first routed pass called for. The one later change is the lane decoder's
range on a terminate bin of a stopped decoder (commit 60c67c9). The outline stays as the first synthesis set
it at 46% utilization:

.. list-table::
   :header-rows: 1

   * - Die width
     - Die height
     - Die area
   * - 226.8 um
     - 141.75 um
     - 32,149 um2 (0.0321 mm2)

The frozen netlist holds 88,862 cells, and placement reads 45.8%
utilization. A later RTL change needs a reason from a report, a review or a
failing test, and the ECOs change the routed database, not this RTL.

Scan
----

Sixteen chains are stitched by location. Twelve run through the lanes, two a
lane, and four through the rest of the block. At six lanes the 9,237 flops
give chains of 583 or 584 flops in the lanes and 558 or 559 in the rest. An
eight-lane build runs three chains through each pair of neighbouring lanes.
Flops are swapped to SDFH scan flops after floorplan. The SDFH cell
has only an inverted output, so the chains invert at every stage. Each
``scan_out`` is driven from its chain's last flop, so in the layout it carries
that flop's value in functional mode, unknown until the flop is loaded. A gate
with ``scan_en`` would hold it low but adds a path from ``scan_en`` to
``scan_out`` that the two 588 ps port budgets leave no time for. New flops of
an ECO join existing chains and clock-gate leaves.

``scan_en`` reaches about 9,250 SE pins of flops and clock gates. It is
distributed by a planned buffer tree built once the cells are placed. The
pins are cut by location into leaves of at most 24 pins (BUFx4f), the leaves
into branches of at most 12 (BUFx8) and the branches into trunks of at most 8
(BUFx12f), and every buffer is placed at the centre of its loads. At six lanes
that gives 512 leaves of about 18 pins, 64 branches and 8 trunks below the
port's input buffer, and a slew under 120 ps at every SE pin at SS before
routing, against the 320 ps limit. In shift mode ``scan_en`` is a constant,
and in functional mode it has the 588 ps budget of the other control inputs,
so the tree's delay of about 150 ps is not critical.

ECOs
----

Two functional changes follow the netlist freeze, each as a script on the base
routed database with clock tree, macros and base placement frozen and at most
400 instances added or moved.

- eco1 adds an AXI4-Lite bit at ``PROFILE[0]`` (reserved in the base map) that
  forces the range to 256 at the start of each bypass run, inside the lane
  loop, except a run marked ``NOALIGN`` (bit 7 of ``BYP_RUN``). It touches
  ``bsp_regs`` and every lane. It is specified in "eco1: bypass alignment".
- eco2 adds a wait counter per bank so that a DMA write that has waited four
  cycles wins over refills. It is specified in "DMA write priority (eco2)".

The placement leaves whitespace around each lane's arithmetic decoder and each
arbiter for these cells.

Range update margin for eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco1 forces the range to 256 with one gate in front of the D pin of each bit
of every lane's range register (``range_q`` in the arithmetic decoder). Bit 8
takes the OR of its update and the align signal, and bits 7 to 0 take the AND
of their update and the inverted align signal, or a multiplexer of the same
depth. The gate lengthens only the range update path, which ends at the
register. The bypass path that starts at the register, the block's worst, is
not changed.

In the base layout the D pins of the range registers see 15 to 51 ps of slew
at SS. The gate is placed beside its register and drives the D pin (0.53 fF)
and a short M2 wire (0.18 fF per um). The table gives the slowest arc of each
candidate at 51 ps of input slew from the SS NLDM tables, with the 5% late
derate. The wire's own resistance adds less than 1 ps at 10 um.

.. list-table:: Gate delay at SS with 51 ps input slew, derated (ps), for 2 um (0.90 fF) and 10 um (2.38 fF) of wire
   :header-rows: 1

   * - Cell
     - RVT
     - LVT
     - SLVT
   * - OR2x2
     - 48.1, 53.8
     - 36.3, 40.8
     - 29.8, 33.5
   * - AND2x2
     - 46.1, 51.3
     - 35.8, 40.0
     - 29.9, 33.5
   * - AO21x1
     - 45.8, 55.0
     - 35.2, 42.6
     - 29.8, 36.1

The gate's output slew of 12 to 20 ps also lowers the register's setup time
by 4 to 9 ps, which we keep as margin. Inserted in the timer on the base
layout, in front of the worst range bit of lanes 0, 2, 4 and 5 with 0.37 fF of
wire, the nine cells cost 11 to 33 ps of slack.

Every range update path must therefore keep at least 60 ps of setup slack at
SS in the base. That covers every candidate in every flavour up to 10 um from
its register (55 ps at most) and leaves at least 17 ps for an LVT gate. The layout of 66c3387 left 298.6 ps on the worst of them (lane 4, bit 6),
measured by ``scripts/report_paths.tcl``. The flow holds the 60 ps by a larger
setup uncertainty at the range registers' clock pins (``flow/range_margin.tcl``),
which sign-off does not read.

Derivative jilin_bsp8
---------------------

``jilin_bsp8`` is the same RTL at ``LANES = 8``, hardened as a macro of its own
for pipes that decode eight substreams. It sits beside the six-lane base in
one SoC. Ports, pin sides, clocks, modes, constraints, port budgets and every
target are the base's. The derivative is made by a patch on a copy of the
frozen sources that changes only the top module's name and its default
``LANES``, and the ``ID`` value. Neither ECO revision applies to it, so it has
the base's arbitration (a refill wins over a DMA write) and no ``PROFILE``
bit.

Lanes, banks and rings
~~~~~~~~~~~~~~~~~~~~~~

A lane's stream bank is ``lane / (LANES / 2)`` and its slot in that bank is
``lane mod (LANES / 2)``. Its ring takes words ``64 * slot`` to
``64 * slot + 63`` of the bank. At eight lanes every slot is used, so the
fourth slot of each bank (lanes 3 and 7, ring words 192 to 255) is the
fourth requester of the bank's arbiter.

.. list-table:: Lane slots at eight lanes
   :header-rows: 1

   * - Stream bank
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - 0 (lanes 0 to 3)
     - lane 0, words 0 to 63
     - lane 1, words 64 to 127
     - lane 2, words 128 to 191
     - lane 3, words 192 to 255
   * - 1 (lanes 4 to 7)
     - lane 4, words 0 to 63
     - lane 5, words 64 to 127
     - lane 6, words 128 to 191
     - lane 7, words 192 to 255

A lane still needs a word at most every 32 cycles, so a bank's four lanes ask
for at most one refill every 8 cycles and leave at least seven of eight bank
cycles to the DMA. The longest wait of a DMA write grows with the fourth
requester. After four ``LANE_START`` in one bank each lane fetches two words,
and the round robin then holds the bank's port for up to eight cycles in a
row, against six with three lanes. A beat for the other bank waits behind the
held one in the stream input's skid buffer. The testbench measures the
longest wait, and the integration notes give it.

The derivative has ten SRAMs: eight context banks (fakeram7_256x32) and two
stream banks (fakeram_256x128).

Identity
~~~~~~~~

``ID`` reads 0x4253_3801 on the derivative ("BS8", revision 1). The base reads
0x4253_5001 as released, eco1 0x4253_5002 and eco2 0x4253_5003. Software tells
the two macros apart by this read alone. The fields that name lanes 6 and 7
(``STATUS`` bits 6, 7, 14 and 15, ``RING_LEVEL[6]`` and ``RING_LEVEL[7]``,
mask bits 58 and 59 of an operation, ``str_tdest`` 6 and 7, and
``res_data[127:96]``) are live on the derivative and read 0 or are ignored on
the base.

Outline
~~~~~~~

The outline follows the base's rule from the derivative's first synthesis
(``bsp8/outline.tcl`` on its synthesized database). The standard-cell area at
scan flops is taken at 46% of the core less the area that the macros and
their halos keep out and the two empty edge rows, 1.6 wide to 1 tall, in whole
rows of 0.27 um and sites of 0.054 um. Since 1.6 x 0.27 um is eight sites,
every row count gives the exact ratio.

.. list-table:: Outline from the first synthesis at LANES = 8
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 114,596 (11,765 flops)
   * - Standard-cell area, after the scan swap
     - 13,493 um2, 14,351 um2
   * - Kept out by 8 context banks with halos
     - 5,759 um2 (16.36 by 44 um each)
   * - Kept out by the 2 stream banks with halos
     - 3,999 um2 (45.44 by 88 um)
   * - Outline
     - 256.608 by 160.38 um (594 rows, 4,752 sites)
   * - Die area
     - 41,155 um2, at 45.9% by this count

The die area is a goal of the derivative's sign-off configuration and is not
widened to relieve congestion. A floorplan that overflows is redesigned.

Floorplan
~~~~~~~~~

The two stream banks sit back to back at the centre, each facing the four
lanes it feeds, with the 50 um bank column between the halves. Lanes 0 to 3
are in the west half and lanes 4 to 7 in the east half, each half as two
columns of two tiles about 51.7 by 80.2 um, numbered west to east. The even
lane of a column takes its north tile and the odd lane its south tile, so each
context bank is flush with the north or south die edge. The bank stands on the
west side of its tile in the west half and on the east side in the east half,
pins facing the lane logic. As in the base the lanes have no placement regions.
The issue unit is placed west, the packer east with its gather of eight lanes,
the stream input north and ``bsp_regs`` south, by the placer from their pins.
Halos, channel blockages and pin layers are the base's.

Power and scan
~~~~~~~~~~~~~~

The grid is the base's, drawn over the derivative's outline. The flip-chip
micro-bumps keep the base's pitch of 43.2 um (four M9 strap pitches) and pad
size, in a checkerboard of 6 by 4 with 12 bumps a rail. Static IR drop must
stay within 3% with 3 mW a stream bank and 1.5 mW a context bank (18 mW of
SRAM load).

Sixteen chains run on the same scan ports. The eight lanes are taken in
neighbouring pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7, each a column of the
floorplan) with three chains a pair, and four chains run through the rest of
the block. The 11,705 scan flops give twelve chains of 778 flops and four of
592 or 593. The lane chains are longer than the rest by a third, and a shift
takes 778 cycles.
