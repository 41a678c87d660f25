jilin-bsp unit interfaces
=========================

The top ``jilin_bsp`` connects the units below. ``LANES`` is 6. The lower half
of the lanes belong to stream bank 0 and the upper half to bank 1, and each
bank has four lane slots, of which the upper ones are tied off when ``LANES``
is below 8. Every signal is in the
``clk`` domain unless it says otherwise. Per-lane signals are packed arrays
indexed by lane.

Resets
------

``jilin_bsp`` registers ``rst_n`` through four flops on the ungated tree
(``core_reset_q[0]`` to ``[3]``, no reset of their own). The units take the
last stage as ``core_rst_n`` (active low, synchronous) and ``bsp_regs`` also
takes the first stage as ``core_reset_early_n`` to lower the AXI4-Lite ready
outputs and the port-ready outputs of the core. The lane clock gates stay
enabled while ``core_rst_n`` is low, so every lane register sees edges during
reset.

Clocks
------

``bsp_clock_gate`` wraps the kit's ``ICGx1`` cell (pins ``CLK``, ``ENA``,
``SE``, ``GCLK``). ``SE`` is tied to ``scan_en``. Instances:

.. list-table::
   :header-rows: 1

   * - Instance
     - Enable
   * - ``u_lite_clock_gate`` (top)
     - ``lite_phase_q``, the registered ``lite_phase`` (no reset)
   * - ``u_clock_gate`` in each ``bsp_lane``
     - lane busy, ``lane_wake`` or ``refill_busy`` of the lane, or core reset
   * - ``u_clock_gate`` in each ``bsp_stream_bank``
     - any access request of the bank, or core reset; clocks the SRAM only
   * - ``u_data_clock_gate`` in each ``bsp_stream_bank``
     - any access request of the bank, or read data due in this cycle;
       clocks the last-word flags and the refill register
   * - ``u_data_clock_gate`` in ``bsp_issue``
     - ``iss_valid``, the input register or skid FIFO holding an operation,
       or a response being collected; clocks the operation words and the
       response registers
   * - ``u_data_clock_gate`` in ``bsp_stream_in``
     - ``str_tvalid``; clocks the two buffered words
   * - ``u_data_clock_gate`` in ``bsp_packer``
     - an order pushed, stored or at the head, or the skid register full;
       clocks the order masks, the head mask and the result words

Issue to lanes
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``bc_valid``
     - issue
     - 1
     - broadcast register holds an operation
   * - ``bc_op``
     - issue
     - 64
     - the operation word; lane L takes it when ``bc_valid`` and
       ``bc_op[52+L]``, at the end of that cycle, unconditionally
   * - ``lane_queue_count``
     - lane
     - 3 x LANES
     - entries held in the lane's four-entry operation queue, including
       the operation in execution until it retires
   * - ``lane_rsp_valid``, ``lane_rsp_ready``
     - lane, issue
     - LANES each
     - a lane's answer to ``CTX_READ`` or ``SYNC`` is held until taken
   * - ``lane_rsp_data``
     - lane
     - 32 x LANES
     - ``CTX_READ``: the entry value; ``SYNC``: bit 0 is the stopped flag

The issue unit broadcasts an operation only when each lane in the mask has a
free entry after the operation already in the broadcast register lands
(``4 - lane_queue_count - hit > 0``), when the packer's order FIFO has room for
an operation that returns a result, and when no response is outstanding. It
answers ``CTX_READ`` and ``SYNC`` once every lane in the mask has answered.

Issue to packer
---------------

``ord_push`` and ``ord_mask[7:0]`` enter the mask of each result-returning
operation (opcodes 0x1 to 0x4 with a non-empty mask) at broadcast. ``ord_ready``
is high while the 48-entry order FIFO has room for one more.

Lanes to packer
---------------

Each lane's eight-entry result FIFO shows its head as ``lane_res_valid[L]`` and
``lane_res_data[L][15:0]``. The packer pops it with ``lane_res_ready[L]``. The
packer takes the head of its order FIFO once every lane in that mask shows a
result, and loads ``res_data`` with those values and 0 elsewhere.

Stream input to banks
---------------------

``bsp_stream_in`` owns the ring write pointers ``ring_wr_ptr[L][6:0]`` (six
address bits and a wrap bit) and reads the banks' read pointers
``ring_rd_ptr[L][6:0]``. A ring is full when the two differ by 64. The head of
its two-entry input buffer is offered as ``wr_valid``, ``wr_lane[2:0]``,
``wr_addr[7:0]`` (lane within the bank times 64 plus the pointer),
``wr_data[127:0]`` and ``wr_last``, only when the ring has space. Bank B
returns ``wr_grant[B]`` in the cycle it takes the write. A word for a lane of
``LANES`` or above is dropped from the head without a write.

Banks to lanes
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``refill_req``
     - lane
     - LANES
     - level from a lane register; the lane wants one word
   * - ``refill_busy``
     - bank
     - LANES
     - from the cycle after the grant up to and including the cycle of
       ``refill_valid``; the bank grants no new refill to the lane meanwhile
   * - ``refill_valid``
     - bank
     - LANES
     - one cycle; the lane captures ``refill_data`` and ``refill_last`` at the
       end of it
   * - ``refill_data``, ``refill_last``
     - bank
     - 128 + 1 per bank
     - shared by the bank's lanes (three at six lanes)
   * - ``ring_rd_ptr``
     - bank
     - 7 x LANES
     - ring read pointers

A grant in cycle T addresses the SRAM at the edge that ends T, the SRAM output
is registered at the next edge, and ``refill_valid`` is high in cycle T+2. The
lane keeps ``refill_req`` high until it captures the word and lowers it then
unless it wants another. ``refill_busy`` enters the lane's clock-gate enable,
and a request that waits for an empty ring does not, so a lane with nothing
else to do is stopped while it waits.

Lanes to registers
------------------

``lane_busy[L]``, ``lane_stopped[L]`` (levels) and ``lane_ctx_bin[L]`` (high
for one cycle for each context-coded bin) go to ``bsp_regs``. A lane output
that is high for one cycle comes from a register whose lane is clocked in that
cycle, so it never stays high while the lane clock is stopped.
