jilin-bsp interface
===================

jilin-bsp decodes up to ``LANES`` CABAC substreams at once, one per lane. The
host control core sends operations on the issue port, the SoC DMA fills the
stream rings on the stream port, decoded values return on the result port and
scalar answers on the response port. Configuration and status use AXI4-Lite.
This document gives everything that is visible at the ports and registers.
``LANES`` is 6 in this release, set from the first synthesis. The ports keep
the widths of an eight-lane block: mask bits, result fields, stream
destinations and status bits of lanes at or above ``LANES`` name no lane.
Where a rule depends on ``LANES``, the general form is given.

Ports
-----

Every port is timed against ``clk`` except the configuration port, which is
timed against the AXI4-Lite clock (``lite_clk`` inside the block). Every
transfer is a valid/ready handshake that completes on a rising edge where both
are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1,176 ps; scan clock in shift mode
   * - ``lite_phase``
     - in
     - 1
     - south
     - high in the core cycle that begins with each AXI4-Lite rising edge
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, synchronous to ``clk``, active low
   * - ``lite_rst_n``
     - in
     - 1
     - south
     - AXI4-Lite reset, synchronous to the AXI4-Lite clock, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - 1, 1
     - west
     - issue handshake
   * - ``iss_data``
     - in
     - 64
     - west
     - operation word
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - west
     - scalar response handshake
   * - ``rsp_data``
     - out
     - 32
     - west
     - scalar response word
   * - ``str_tvalid``, ``str_tready``
     - in, out
     - 1, 1
     - north
     - AXI4-Stream handshake
   * - ``str_tdata``
     - in
     - 128
     - north
     - bitstream word
   * - ``str_tdest``
     - in
     - 3
     - north
     - destination lane
   * - ``str_tlast``
     - in
     - 1
     - north
     - last word of a substream
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - east
     - result handshake
   * - ``res_data``
     - out
     - 128
     - east
     - eight 16-bit lane values
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 12
     - south
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - south
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - south
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 12
     - south
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - south
     - AXI4-Lite read data

The scan ports are present in the RTL so that the abstract and the RTL agree.
In the RTL ``scan_out`` is driven low. The chains are stitched in the layout,
where each ``scan_out`` is driven from its chain's last flop and has no defined
value in functional mode.

Clocks
------

``lite_phase`` must be high exactly in every second core cycle, the one that
begins with a rising edge of the SoC's AXI4-Lite clock. The block registers it
once and gates ``clk`` with it, so ``lite_clk`` rises on the same ``clk`` edge
as the SoC's AXI4-Lite clock. The phase register has no reset, so ``lite_clk``
runs through both resets. After power-up the first two ``clk`` edges with
``lite_phase`` toggling are needed before ``lite_clk`` is in phase.

The configuration outputs change only after a rising edge of ``lite_clk``. A
testbench can therefore check the phase at the ports: every change of a
``cfg_*`` output follows a rising edge of the SoC's AXI4-Lite clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - issue unit, lanes, rings, stream banks, packer, counters
     - configuration registers, context banks (contents)
   * - ``lite_rst_n``
     - 4 AXI4-Lite cycles
     - AXI4-Lite handshakes, configuration registers
     - all core state

A reset of one domain alone leaves the other running.

- ``iss_ready``, ``str_tready``, ``rsp_valid`` and ``res_valid`` are low from
  the cycle after ``rst_n`` is first sampled low until the core logic has left
  reset. Operations, stream words and results that were in flight are dropped.
  Context bank contents are kept, window entries are unbound.
- The core logic enters reset four ``clk`` cycles after ``rst_n`` is first
  sampled low, and leaves it four cycles after ``rst_n`` is first sampled
  high. ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` fall at the first
  AXI4-Lite edge after ``rst_n`` is sampled low, so every configuration write
  that the block accepts takes effect before the core logic is reset. They rise
  at the first AXI4-Lite edge at which the core logic is out of reset, so a
  transfer held during the reset is accepted six or seven cycles after
  ``rst_n`` is first sampled high, provided no earlier response is still
  waiting to be taken.
- While ``lite_rst_n`` is low the AXI4-Lite ready and valid outputs are low
  and the configuration registers take their reset values. A write accepted
  at the AXI4-Lite edge that first samples ``lite_rst_n`` low is dropped
  without a response, a ``COUNTER_CLEAR`` too. A core reset during an
  AXI4-Lite reset needs no order.
- ``iss_ready`` and ``str_tready`` rise in the first cycle after the core logic
  leaves reset, at most five cycles after ``rst_n`` is first sampled high. A
  transfer offered in the first cycle after ``rst_n`` rises is held by the
  sender and accepted when they rise.

Operations
----------

Each operation is one 64-bit word on the issue port. The issue unit sends it
to every lane named in its mask. Operations are executed by each lane in issue
order. Lanes run apart from each other, and nothing orders operations of
different lanes except the result order below.

.. list-table:: Operation word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:52
     - lane mask, bit L selects lane L; bits at or above ``LANES`` are
       ignored
   * - 51:0
     - operands, by opcode; unused bits must be 0

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Operands
     - Returns
   * - 0x1
     - ``CTX_RUN``
     - [3:0] bins minus 1, [6:4] first window entry, [7] step
     - result
   * - 0x2
     - ``BYP_RUN``
     - [3:0] bins minus 1
     - result
   * - 0x3
     - ``TERM``
     - none
     - result
   * - 0x4
     - ``RAW``
     - [3:0] bits minus 1, [4] align first
     - result
   * - 0x5
     - ``DEC_INIT``
     - none
     - nothing
   * - 0x6
     - ``WIN_LOAD``
     - [2:0] window entry, [15:8] context bank address
     - nothing
   * - 0x7
     - ``WIN_STORE``
     - [2:0] window entry, [15:8] context bank address
     - nothing
   * - 0x8
     - ``CTX_WRITE``
     - [31:0] entry value, [39:32] context bank address
     - nothing
   * - 0x9
     - ``CTX_READ``
     - [39:32] context bank address
     - response
   * - 0xA
     - ``LANE_START``
     - [0] codec, 0 for H.265 and 1 for H.266
     - nothing
   * - 0xB
     - ``SYNC``
     - [15:0] tag
     - response

Other opcodes, and 0x0, are accepted and do nothing. An operation whose mask
names no lane below ``LANES`` does nothing and returns nothing, also for the
opcodes that return a result or a response.

Results
~~~~~~~

``CTX_RUN``, ``BYP_RUN``, ``TERM`` and ``RAW`` return one result word on
``res_data`` for each operation, in issue order. Lane L's 16-bit value is in
``res_data[16L+15:16L]``, and lanes outside the mask, or at or above
``LANES``, give 0. A run of N bins
or bits returns them in the low N bits, first bin in the most significant of
them, and 0 above. ``TERM`` returns its bin in bit 0.

Without contention the result leaves within seven cycles: a one-bin
``CTX_RUN`` or ``BYP_RUN`` accepted at edge E, to lanes that are idle, started,
with their entry in the window and bits in their window, and with
``res_ready`` high and no earlier result waiting, gives ``res_valid`` high no
later than after edge E+6.

Responses
~~~~~~~~~

``CTX_READ`` and ``SYNC`` return one 32-bit word on ``rsp_data``. The issue
unit accepts no further operation from the time it accepts one of them until
its response has been taken, and accepts the next at the earliest at the edge
after the one that takes the response.

- ``CTX_READ`` reads context bank address A of the lowest lane in its mask.
  When a window entry of that lane is bound to A, the response is the entry's
  current value, else the bank word. The lowest entry wins if several are
  bound to A.
- ``SYNC`` waits until every lane in its mask has finished all its earlier
  operations, background transfers included, and answers
  ``{8'h00, stopped, tag}``, where bit L of ``stopped`` is set when lane L is
  in the mask and its decoder is stopped by a terminate bin of 1.

Arithmetic decoding
-------------------

Each lane holds a 9-bit range and a 9-bit offset and a bit position P in its
substream, the next bit that has not yet entered the offset. Bit 0 of a
substream is bit 7 of byte 0 of its first ring word, and byte B of a word is
``str_tdata[8B+7:8B]``.

- ``LANE_START`` sets the codec, discards the rest of the lane's previous
  substream up to and including its last word, and starts the next substream
  at the following ring word. It then initializes the decoder: range 510,
  offset the first 9 bits, P = 9. Operations after it wait until those bits
  have arrived. Before the first ``LANE_START`` after reset, decoding
  operations return undefined values and leave the window entries that they
  use undefined, and that ``LANE_START`` starts at the first word written
  after the reset.
- ``DEC_INIT`` initializes the decoder at P: range 510, offset the next 9 bits.
  It keeps contexts and the ring.
- ``CTX_RUN`` decodes N context-coded bins from window entry E (with step,
  entry E+k mod 8 for bin k). H.265 takes the LPS range from
  ``rangeTabLps[pStateIdx][(range >> 6) & 3]`` and updates the state by
  ``transIdxLps`` and ``transIdxMps``. H.266 takes
  ``pState = pStateIdx1 + 16 * pStateIdx0``, ``valMps = pState >> 14`` and
  ``lps = (((range >> 5) * ((valMps ? 32767 - pState : pState) >> 9)) >> 1) + 4``,
  and updates both states with ``shift0 = (shiftIdx >> 2) + 2`` and
  ``shift1 = (shiftIdx & 3) + 3 + shift0``. Both then subtract, compare and
  renormalize to a range of at least 256 as in the codec's standard.
- ``BYP_RUN`` decodes N bypass bins: for each, the offset takes the next bit
  and the bin is 1 when the offset is at least the range, which is then
  subtracted.
- ``TERM`` subtracts 2 from the range. Bin 1 when the offset is at least the
  new range, and the decoder stops without renormalizing. Bin 0 otherwise, with
  renormalization.
- ``RAW`` reads N raw bits at P, first advancing P to a multiple of 8 when
  align is set, and advances P by N. It does not touch range or offset. It is
  meant after a terminate bin of 1 (for example PCM samples), followed by
  ``DEC_INIT``.

After a terminate bin of 1, P is the bit after the final 1 of the encoder's
flush, so ``RAW`` with align skips the PCM alignment zero bits. The decoder is
then stopped until ``DEC_INIT``, ``LANE_START`` or reset. A stopped decoder
still follows the rules above, which define only these outcomes: every
``TERM`` returns 1, and the first bin of one later ``CTX_RUN`` is the LPS (with
its context update) and of one later ``BYP_RUN`` is 1. Further bins of a
stopped decoder are undefined. Bits past the last word of a substream read as
0. Decoding a context entry that has never been loaded since reset gives an
undefined value.

.. list-table:: Context entry
   :header-rows: 1

   * - Codec
     - Bits
   * - H.265
     - [5:0] pStateIdx, [6] valMps, others 0
   * - H.266
     - [9:0] pStateIdx0, [23:10] pStateIdx1, [27:24] shiftIdx, others 0

Context window and bank
-----------------------

Each lane has eight window entries in flops and a 256-word context bank.
``WIN_LOAD`` copies bank address A into entry E and binds E to A.
``WIN_STORE`` copies entry E into address A and binds E to A. ``CTX_WRITE``
writes address A and unbinds every entry bound to A, which keep their values.
A ``WIN_LOAD`` or ``WIN_STORE`` replaces the entry's earlier binding.
``LANE_START`` and ``DEC_INIT`` keep the window, its bindings and the bank.
Reset unbinds every entry and keeps the bank contents.

Loads and stores run in the background. A bin that uses an entry whose load
or store is still in progress waits for it, and the outcome is always that of
issue order. A ``CTX_WRITE`` or ``CTX_READ`` behind a store to the same address
sees the stored value.

Stream rings
------------

Each lane owns a ring of 64 words of 128 bits in a stream bank. The lower half
of the lanes (0 to 2) are in bank 0 and the upper half (3 to 5) in bank 1. The DMA writes a word to lane
``str_tdest``, and sets ``str_tlast`` on the last word of a substream. A word
for a lane number of ``LANES`` or above is accepted and dropped.

- The input holds two words. A word whose ring is full waits at its head and
  holds back every later word. The DMA must therefore write no more words to a
  lane than its free space (``RING_LEVEL``) allows.
- A lane refills from its ring one word at a time while a full half of its
  256-bit window is free. After it has taken a substream's last word it takes
  no more words until the next ``LANE_START``.
- In each bank, one access per cycle serves either the DMA write or one refill.
  A refill wins over the write, and refills of the bank's lanes are served in
  round-robin order. A refill takes part only while its ring holds a word.

Registers
---------

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. ``cfg_wstrb`` is ignored: every write writes the whole word. Bits
that no field names read 0 and ignore writes, and ``COUNTER_CLEAR`` reads 0.
Reads and writes of unlisted addresses answer OKAY, read 0 and write
nothing. ``cfg_bresp`` and ``cfg_rresp`` are always OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4253_5001
     - block identifier and revision, one value a database (see below)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] counter enable
   * - 0x008
     - ``PROFILE``
     - RW
     - 0
     - reserved, reads 0 in this revision
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - none
     - writing 1 to bit 0 clears both counters
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [7:0] lane busy, [15:8] decoder stopped, [16] issue stalled;
       bits of lanes at or above ``LANES`` read 0
   * - 0x014
     - ``BIN_COUNT``
     - RO
     - 0
     - context-coded bins decoded while counting
   * - 0x018
     - ``CYCLE_COUNT``
     - RO
     - 0
     - core cycles while counting
   * - 0x020 + 4L
     - ``RING_LEVEL[L]``
     - RO
     - 0
     - [6:0] words in lane L's ring, 0 to 64; reads 0 for L at or above
       ``LANES``

- A lane is busy when it holds an operation, a pending result or a background
  transfer. The issue unit is stalled when it holds an operation it cannot
  send.
- The counters count while ``CONTROL[0]`` is set. A write to
  ``COUNTER_CLEAR`` clears them once, one core cycle after it is accepted, and
  a count in that cycle is lost.
- Status and counters come from the core. While the core is in reset they
  read their reset values.
- A write and a read accepted at the same edge are both served. The read
  returns the value from before the write.
- ``CONTROL`` keeps its value through a core reset.

``ID`` tells the six databases apart. Bits [31:16] read 0x4253 on every one,
and the two macros keep their names (``jilin_bsp``, ``jilin_bsp8``) in every
revision.

.. list-table::
   :header-rows: 1

   * - Macro
     - Revision
     - ``ID``
   * - ``jilin_bsp`` (six lanes)
     - base
     - 0x4253_5001
   * - ``jilin_bsp`` (six lanes)
     - eco1, bypass alignment
     - 0x4253_5002
   * - ``jilin_bsp`` (six lanes)
     - eco2, DMA write priority
     - 0x4253_5003
   * - ``jilin_bsp8`` (eight lanes)
     - derivative
     - 0x4253_3801
   * - ``jilin_bsp8`` (eight lanes)
     - ``jilin_bsp8_eco1``, bypass alignment
     - 0x4253_3802
   * - ``jilin_bsp8`` (eight lanes)
     - ``jilin_bsp8_eco2``, DMA write priority
     - 0x4253_3803

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lanes of one bank ask for a refill
     - round robin among the requesting lanes, one word per cycle
   * - DMA write and a refill on one bank
     - the refill wins, the write waits in the input buffer
   * - window load and a bin on the same entry
     - the bin waits for the load if the load is earlier in issue order,
       else the load waits for the bin
   * - window store and a ``CTX_WRITE`` of the same address
     - issue order
   * - AXI4-Lite write of ``CONTROL`` and the core reading it
     - the core sees the new value from the first core edge after the
       AXI4-Lite edge that accepts the write
   * - AXI4-Lite write and read of one register at one edge
     - the read returns the old value
   * - operation to a lane in reset
     - not possible: ``iss_ready`` is low during a core reset
   * - ``SYNC`` and results of earlier operations
     - the response may come before or after those results leave the
       result port, since the two ports are independent
