DMA write priority (eco2)
=========================

In the base design a stream bank gives its single SRAM port to a lane refill
whenever one is eligible, and the DMA write waits. eco2 adds a wait counter to
each ``bsp_stream_bank``, so that a write that has lost four cycles in a row to
refills of its bank wins the fifth. The only other change is the ``ID``
register, which reads ``0x4253_5003``.

Each revision is built from the base database with its own change alone. The
eco2 revision does not contain eco1, and no revision with both changes
exists. The change is made on the routed base database within the
specification's limit of 400 instances added or moved, with clock tree, macros
and base placement frozen.

Arbitration
-----------

A write is *offered* to bank B in a cycle when the head of the stream input
buffer is a word for a lane of bank B whose ring is not full, and the core is
not in reset. This is ``write_request`` of the bank
(``core_rst_n && wr_valid && wr_bank == B``). Only one word is at the head, so
at most one bank has a write offered in a cycle.

A cycle counts as *waited* when the write is offered to bank B and a refill of
bank B is granted instead. Each bank counts waited cycles in
``write_wait_q[2:0]``, on the ungated clock of its arbiter.

.. list-table:: Next value of ``write_wait_q``
   :header-rows: 1

   * - Condition in the cycle
     - Next value
   * - ``core_rst_n`` low
     - 0
   * - no write offered to this bank (input empty, head for the other bank,
       head's ring full, head for a lane at or above ``LANES``)
     - 0
   * - write offered and granted
     - 0
   * - write offered, a refill granted
     - count plus 1

While the count is 4, every refill request of the bank is held out of the
arbiter, so the write is granted in that cycle, its fifth offered cycle. The
count therefore never passes 4.

- In the write's cycle the refill that would have been granted sees nothing.
  Its lane keeps ``refill_req`` high, and the bank raises neither
  ``refill_busy`` nor ``refill_valid`` for it. The round-robin pointer
  (``last_grant_q``), the ring read pointer and ``read_q`` do not move, and
  the request stays eligible. From the next cycle it competes under the base
  round robin, so it is not necessarily served first (see the refill wait
  below).
- A word whose ring is full is not offered. It neither counts nor wins, and the
  count of its bank stays 0 until the first cycle in which the ring has room.
  Once offered, a write stays offered until it is granted, because only the
  head word writes its ring and refills only free space.
- ``rst_n`` first sampled low at edge E puts ``core_rst_n`` low in the cycle
  that ends at edge E+4. That cycle has no write offered and no refill
  eligible, and the count is cleared at edge E+4, the first edge of the core
  reset. ``lite_rst_n`` does not touch the count. The minimum reset lengths
  are unchanged.

The counter is arbiter control, so it stays on the ungated register tree with
``last_grant_q``. A count left over from before a reset cannot be seen at the
ports, because every ring is empty after a core reset and the first write
meets no eligible refill. The clear is covered by equivalence with the patched
RTL, not by a test.

At the ports
~~~~~~~~~~~~

The rule shows at the stream port when refills of one bank are eligible in
every cycle, as during a ``LANE_START`` discard of three lanes of the bank
(each lane takes a word every three cycles). With ``str_tvalid`` held high and
the ring of every head word open:

- A beat accepted at edge A is followed by the next at edge A+5, and the word
  at the head of the input is written at edge A+4. The head word has lost k
  cycles after edge A−1+k, for k from 0 to 4.
- Accepted beats are never more than 5 cycles apart.
- From an empty input, the third beat is accepted exactly 5 cycles after the
  second.
- Refills keep at least four cycles in five. A discard slows by at most a
  quarter, and decoding lanes, which need at most three words in 32 cycles a
  bank, are not slowed.

In the base design the same discards hold every write to the bank for up to
about 190 cycles.

Refill wait
-----------

An *eligible* refill request is one that the base arbiter considers:
``refill_req`` high, no refill of the lane in flight (``refill_busy`` low), a
word in its ring and the core not in reset. A request of lane L that is
eligible and not granted loses the cycle to a refill of another lane or to the
write.

- Round robin passes each of the other lanes of the bank at most once before
  L, since a granted lane then comes after L and is busy for two cycles.
- The write wins only after four refill grants in a row. Three lanes that are
  each busy for two cycles after a grant give four grants in a row only as a
  rotation X, Y, Z, X. In the write's cycle Y is then the only eligible lane,
  and it became eligible in that cycle. The pointer stays at X, so Y loses at
  most one more cycle, to Z.

An eligible refill is therefore granted after at most 2 lost cycles at three
lanes a bank, and 3 at four lanes a bank, as in the base. A grant in cycle T
puts the word into the lane's window at the end of cycle T+2, and a lane
stalls only if its grant comes later than 16 cycles after its request rises,
which leaves 13 cycles of margin.

An arbiter that moves the pointer to the displaced lane in the write's cycle
breaks the bound. With grants to lanes 2, 0, 1, 2 in cycles 1 to 4 and the
write in cycle 5 (lane 0 displaced), lanes 1 and 2 are granted in cycles 6 and
7 and lane 0 only in cycle 8, after 3 lost cycles.

Changes to the base documents
-----------------------------

Every other rule, port, register and unit signal stays as the base
documents give it.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Place
     - Base
     - eco2
   * - specification, stream rings and refill
     - A refill wins over the write, and refills are served round robin.
     - A refill wins over the write unless the write has lost the four
       previous cycles to refills of the bank, and then the write wins.
       Refills are served round robin.
   * - interface, stream rings, last bullet
     - A refill wins over the write, and refills of the bank's lanes are
       served in round-robin order.
     - A refill wins over the write unless the write has lost the four
       previous cycles to refills of the bank, and then the write wins.
       Refills of the bank's lanes are served in round-robin order.
   * - interface, registers, ``ID``
     - reset 0x4253_5001
     - reset 0x4253_5003
   * - interface, meeting requests, DMA write and a refill on one bank
     - the refill wins, the write waits in the input buffer
     - the refill wins unless the write has lost the four previous cycles to
       refills of this bank, and then the write wins. The refill stays
       eligible and competes from the next cycle in round-robin order.

The ``ID`` register holds "BSP" in bits 31:8 and the revision in bits 7:0:
0x01 for the base, 0x02 for eco1 alone and 0x03 for eco2 alone.

Stream port timing
------------------

``str_tready`` stays driven by its register (``str_tready_q`` in
``bsp_stream_in``) through the inverter on the scan flop's QN and the port's
output buffer. eco2 adds no cell between that register and the port, so the
port keeps its 640 ps output budget with the base margin. The register's D
input depends on the arbiter in the same cycle:

- ``str_tready_q`` loads ``port_enable && (count_q + str_tready_q - pop <= 1)``.
- ``pop`` is ``wr_grant`` of either bank, or a dropped head word.
- ``wr_grant`` is ``write_request && !refill_grant``, and ``refill_grant`` is
  the OR of the bank's masked requests.

The mask adds one AND2 to each request, and so to the request and
``wr_grant`` paths into the bank registers and ``str_tready_q``. Nothing is
added behind ``str_tvalid`` or any other input. In an OpenROAD session at SS
with its own extraction, on a closed database of the frozen RTL, these paths
had the slacks below. They are estimates, and the revision's sign-off run
gives the figures.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack before eco2
   * - ``str_tready`` register to the port (640 ps budget)
     - 363 ps
   * - bank 0 arbiter through ``wr_grant`` to ``str_tready_q``
     - 406 ps
   * - lane refill request through the request AND4 to the bank registers
     - 504 ps
   * - ``str_tvalid`` to the input buffer words (640 ps budget)
     - 138 ps

An AND2 costs about 37 ps at SS, which leaves over 350 ps on the two arbiter
paths.

RTL change
----------

``eco/eco2/rtl.patch`` changes ``bsp_stream_bank.sv`` (counter and request
mask) and ``bsp_regs.sv`` (``BLOCK_ID``).

.. code-block:: systemverilog

    request[lane] = core_rst_n && refill_req[lane] && !refill_busy[lane]
                    && (ring_wr_ptr[lane] != ring_rd_ptr_q[lane]) && !write_priority;

    assign write_priority = write_wait_q[2];

    always_ff @(posedge clk) begin
        if (!core_rst_n || !write_request || wr_grant) begin
            write_wait_q <= 3'd0;
        end else begin
            write_wait_q <= write_wait_q + 3'd1;
        end
    end

The patched RTL synthesized with the base flow settings names the new
registers ``write_wait_q[0]$_SDFF_PP0_``, ``write_wait_q[1]$_SDFF_PP0_`` and
``write_wait_q[2]$_SDFF_PP0_`` in each bank module
(``bsp_stream_bank$jilin_bsp.g_bank[0].u_stream_bank`` and ``g_bank[1]``),
each a ``DFFHQNx1_ASAP7_75t_L`` on the bank's ``clk``. The ECO stage gives its
flops these names, so that equivalence pairs them by name.

Gates of each bank
~~~~~~~~~~~~~~~~~~

Each bank gets three scan flops and nine gates. SDFH has only QN, so the logic
works on the inverted state. The gates are named ``eco2_*`` in the bank's
module.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Function
   * - ``write_wait_q[0]``, ``[1]``, ``[2]``
     - SDFHx1 (LVT, as the arbiter flops)
     - counter, with QN2 the inverted priority
   * - ``eco2_lost``
     - AND2x2
     - ``write_request`` and not ``wr_grant``: a waited cycle
   * - ``eco2_wait0``
     - AND2x2
     - D0 = lost and QN0
   * - ``eco2_wait1_toggle``, ``eco2_wait1``
     - XOR2x1, AND2x2
     - D1 = lost and (QN0 xor QN1)
   * - ``eco2_wait2_carry``, ``eco2_wait2``
     - NOR2x1, AND2x2
     - D2 = lost and not QN0 and not QN1
   * - ``eco2_request0`` to ``eco2_request2``
     - AND2x2
     - refill request of slot 0 to 2 and QN2, into the request AND4

``write_request`` carries ``core_rst_n``, so ``eco2_lost`` is low in reset and
the count clears. D2 has no term for bit 2 itself. That is exact in every
state, not only in reachable ones, because with bit 2 set every request is
masked, ``wr_grant`` follows ``write_request`` and ``eco2_lost`` is low.
Equivalence compares next states in every state, so this matters. Slot 3 of
each bank has no lane at six lanes, and its request AND4 in the layout takes a
tie-low cell, so it gets no mask. The patched RTL masks all four slots, which
is the same function with slot 3 tied low.

Connection points
~~~~~~~~~~~~~~~~~

The stage finds each point by structure and stops unless the query finds
exactly one object.

.. list-table::
   :header-rows: 1

   * - Point
     - Found as
   * - request AND4 inputs
     - the bank's load of ``slot_refill_req[S]``, S = 0 to 2 and 4 to 6
   * - ``write_request``
     - output of the bank's load of ``wr_valid`` (AND3)
   * - ``wr_grant`` inverted
     - input of the inverter that drives the bank's ``wr_grant``
   * - clock leaf
     - net on the CLK pin of ``last_grant_q[0]`` of the bank, on the ungated
       register tree
   * - scan position
     - after ``last_grant_q[0]`` on chain 14, before its successor
   * - scan enable
     - net on the SE pin of ``last_grant_q[0]``

Both arbiters sit on chain 14, which grows from 559 to 565 flops, within the
lane chains' 584. Chain 14 gains three inverting stages at each insertion
point, so the polarity between the two points flips, and any scan pattern set
must come from the eco2 netlist.

The ``ID`` change sets bit 1 of the value read at word address 0. The stage
ORs the decode of address 0 into ``read_value[1]`` in front of
``cfg_rdata[1]``, with one to five cells on a ``lite_clk`` path that had over
400 ps of slack.

.. list-table:: Instance count, estimate
   :header-rows: 1

   * - Item
     - Instances
   * - counter flops and logic, 9 a bank
     - 18
   * - request masks, 3 a bank
     - 6
   * - ``ID`` bit 1
     - 1 to 5
   * - hold buffers and resizing on the touched paths
     - 0 to 26
   * - logic instances added or moved
     - 25 to 55
   * - fill cells taken out under the new cells (physical only)
     - about 20 to 40

Base cells are locked during placement, so none moves, and fill is counted
with the logic against the 400.

Verification
------------

The reference model is transaction-level, without timing or arbitration. The
order of words within a ring does not depend on who wins the port, so the
model does not change. The case generator gains three cases for the new run,
``priority_discard``, ``priority_bypass`` and ``priority_full``, and ``make
cases`` writes the existing folders unchanged.

The bench adds one run, ``+test=write_priority``, the twelfth of the twelve
that the sign-off's bench allows. Every result is compared with the model,
every check is at the ports, and the base runs are unchanged apart from the
``ID`` value. The cases run in the order below, and each starts after a
reset.

.. list-table:: Cases of ``+test=write_priority``
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Stimulus
     - Check at the ports
   * - write in a refill burst
     - lanes 0 to 2 hold 62 words each of a 96-word substream and decode a
       few bins, then one ``LANE_START`` makes all three discard. 24 cycles
       later three beats enter the empty input.
     - third beat accepted exactly 5 cycles after the second
   * - four waited cycles
     - the rest of the stream with ``str_tvalid`` held high during the
       discards
     - accepted beats at most 5 apart, at least eight gaps of exactly 5 in a
       row
   * - reset in a wait
     - the same case three times, with ``rst_n`` first sampled low at edge
       A+2, A+3 and A+4 after a beat accepted at edge A in the steady
       pattern, so that the head word has lost 1, 2 and 3 cycles when
       ``core_rst_n`` falls, then the case in full
     - ready outputs low through each reset, ``str_tready`` high within 5
       cycles of ``rst_n`` rising, a beat offered in the first cycle after
       the reset accepted, and the gaps again exactly 5
   * - back-to-back writes against three refilling lanes
     - lanes 0 to 2 decode 16-bin bypass runs at 4 bits a cycle, once with
       their words in the rings beforehand, once with 8 words each
       beforehand and the DMA writing the other 53 back to back while they
       decode
     - every result leaves the same number of cycles after its operation in
       both passes, so no lane stalled
   * - full ring
     - lane 0 started and idle after 67 of its words have been accepted, so
       its ring is full and its next word is at the head, with the last word
       for lane 1 behind it, while lanes 1 and 2 decode
     - no beat accepted and ``RING_LEVEL[0]`` reading 64 for 200 cycles,
       at least 40 results of lanes 1 and 2 meanwhile, then the stream
       moving on once lane 0 decodes 320 bins
   * - ``ID``
     - the ``regs`` run
     - ``ID`` reads 0x4253_5003

The exact rule and the refill wait are checked one level down, outside the
sign-off's bench, which stays at the ports:

- ``make eco2-refill-wait`` builds the patched copy's bench with a monitor
  (``eco/eco2/stream_bank_monitor.sv``) bound to each ``bsp_stream_bank``. It
  watches only the unit's ports, keeps its own count of waited cycles and
  fails the run when ``wr_grant`` differs from the rule in any cycle. For each
  eligible request it counts the cycles up to the grant, which shows as
  ``refill_busy`` rising one cycle later.
- It runs ``+test=write_priority`` and ``+test=workload``. It fails when a
  refill loses more than 2 cycles or a write more than 4, when a run shows no
  refill or no waited write, when the bench fails and when it cannot build or
  run. For the workload it prints ``FIGURE refill_wait_max_cycles`` and
  ``FIGURE write_wait_max_cycles``, the figures that the README reports.

.. list-table:: Faulty arbiters and the checks that fail on them
   :header-rows: 1

   * - Arbiter
     - Fails
   * - base (refill always wins)
     - ``write_priority``: third beat 159 cycles after the second. Refill-wait
       check: a write lost 158 cycles in ``write_priority`` and 6 in the
       workload.
   * - priority at a count of 3
     - ``write_priority``: third beat 4 cycles after the second, no gap of 5
   * - write always wins when offered
     - ``write_priority``: third beat 1 cycle after the second, and with the
       burst cases left out, 444 of 480 results of the bypass pass later
       than with the DMA quiet
   * - pointer moved to the displaced lane in the write's cycle
     - refill-wait check: refill wait 3 in ``write_priority`` (the workload
       stays at 2, and every run of the sign-off's bench passes)

What was run
------------

- The patched copy through the sign-off's design, bench, coverage and mutant
  checks with the revision's configuration. The 12 runs pass in 0.35 s of
  simulation in all, coverage reaches 100% of 745 lines and 450 branches, and
  30 of 30 mutants and 20 of 20 in control are caught. The workload gives
  86.8% of the peak context-coded bin rate over 32,513 cycles, the same
  figures as the base bench.
- ``scripts/refill_wait.sh`` on the patched copy: the longest refill wait is
  2 cycles and the longest write wait 4 cycles, both in ``write_priority`` and
  in the workload (856 refills, 10 writes that waited). The monitor saw the
  three core resets with the head word 1, 2 and 3 cycles into its wait.
- The faulty arbiters above, each a scratch change of the patched RTL.
- Icarus (four-state) runs of ``reset_min``, ``regs`` and ``write_priority``
  on the patched RTL, all passing.
- Synthesis of the patched RTL with the base flow settings, which gives the
  register names above and no Yosys warning that the base does not have.

Gate-level simulation, equivalence, the ECO stage and the revision's timing
were not run for these notes.

Eight-lane revision jilin_bsp8_eco2
-----------------------------------

``jilin_bsp8_eco2`` is the eight-lane derivative with this change alone. Its
RTL is the derivative's with the same edit of ``bsp_stream_bank.sv``, and
``ID`` reads 0x4253_3803 ("BS8", revision 3). The macro keeps the name
``jilin_bsp8``. The revision's patches are in ``bsp8/eco2/``, which neither
the derivative's nor the base revisions' patch lists read, and ``make
bsp8-eco2-source`` applies them to a copy of the derivative's sources under
``build/bsp8/eco2/src``.

At eight lanes each bank has four refill requesters. Slot 3 (lanes 3 and 7)
takes part in the rule, so the ECO must mask all four requests of each bank,
eight in all, where the six-lane stage masks three and leaves slot 3 on its
tie-low cell. The rule itself does not change: a write that has lost four
cycles in a row to refills of its bank wins the fifth.

.. list-table:: Bounds of the arbiter
   :header-rows: 1

   * - Lost cycles
     - Three lanes a bank (``jilin_bsp_eco2``)
     - Four lanes a bank (``jilin_bsp8_eco2``)
   * - offered write, before it wins
     - 4
     - 4
   * - eligible refill, before its grant
     - 2
     - 3

The refill bound at four lanes follows from the same two facts as at three:

- Round robin passes each of the other three lanes at most once before an
  eligible lane L. Refills alone therefore cost L at most 3 cycles, and four
  lanes made eligible by one ``LANE_START`` with the pointer on lane 3 reach
  that (lanes 0, 1 and 2 are granted first).
- The write wins only after four refill grants in a row, and L's wait holds at
  most three grants to other lanes. At most one write falls in L's wait, within
  its first four cycles. A fourth lost cycle would need that write and all
  three other lanes in those four cycles. With the write in any of the four
  positions, this needs a lane granted again within three cycles of its last
  grant (it is busy for two) or a lane that round robin puts behind L.

The arbiter fault of E21 (the pointer moved to the displaced lane in the
write's cycle) makes a refill lose 5 cycles at four lanes.

Testbench at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The bench expects ``ID`` 0x4253_3803 at eight lanes in ``regs``,
``reset_lite`` and ``reset_min``. The three cases of ``write_priority`` are
made by the model at eight lanes (``make bsp8-eco2-cases`` writes
``bsp8/eco2/tests.patch``). The derivative's cases come out unchanged, since
the model has no arbitration, so the patch holds only the new ones.

- ``priority_discard`` and ``priority_bypass`` take all eight lanes, so the
  four requesters of both banks compete, slots 3 and 7 included. Both banks
  are kept busy during the discards, so each head word waits four cycles
  whichever bank it is for, and the beat gaps of exactly 5 hold as at six
  lanes.
- ``priority_full`` fills lane 0's ring while lanes 1 to 3 decode.
- ``four_start`` also fails when a beat waits more than 4 cycles for
  ``str_tready``, where it failed only on a wait of 0 before.
- ``regs`` ends with a binding case on every lane. For each entry E, E is
  loaded from address A, a second entry stores another value to A and is
  loaded from elsewhere, and ``CTX_READ`` of A on each lane alone must return
  E's value, not the bank word. It was added for a mutant that the first
  mutant run left alive (lane 7's ``bound_address`` of one entry following
  every operation's address field).

The revision's design file (``bsp8/eco2/design.json``) holds the derivative's
twelve runs, on the copy's RTL, bench and eight-lane cases. ``write_priority``
follows ``regs`` in the same run (``+test=regs +then=write_priority``). The
second test starts with both resets of its own and with the traffic settings
of the first cleared, so no test is dropped and the bench stays at twelve
runs.

.. list-table:: ``write_priority`` at eight lanes
   :header-rows: 1

   * - Case
     - Result
   * - discard, stream held valid
     - 285 beats, worst gap 5, 51 gaps of exactly 5 in a row
   * - reset in a wait
     - core reset with the head word 1, 2 and 3 cycles into its wait
   * - bypass with the DMA writing
     - 424 beats written during decoding, no result later than with the DMA
       quiet
   * - full ring
     - 188 beats held for 205 cycles, 147 results of lanes 1 to 3 meanwhile

Refill wait at four lanes a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bsp8-eco2-refill-wait`` runs the base's check and monitor, built at
eight lanes from ``build/bsp8/eco2/src``, on ``write_priority``, the workload
and ``four_start``. It fails when a refill loses more than 3 cycles or a write
more than 4, and prints ``FIGURE refill_wait_max_cycles`` and ``FIGURE
write_wait_max_cycles`` for the workload and ``FIGURE
start_refill_wait_max_cycles`` and ``FIGURE start_write_wait_max_cycles`` for
the four-start case. ``make eco2-refill-wait`` keeps its limit of 2 for the
six-lane revision.

.. list-table:: Refill-wait check of jilin_bsp8_eco2
   :header-rows: 1

   * - Run
     - Longest refill wait
     - Longest write wait
     - Refills
     - Waited writes
   * - ``write_priority``
     - 3
     - 4
     - 2,464
     - 504
   * - workload
     - 3
     - 4
     - 1,146
     - 12
   * - ``four_start``
     - 3
     - 4
     - 400
     - 55

The four-start case is the drop of D11. Without eco2 the bank's port is held
for the whole drop.

.. list-table:: Longest DMA write wait in cycles
   :header-rows: 1

   * - Measured
     - ``jilin_bsp8``
     - ``jilin_bsp8_eco2``
   * - four-start, beat waiting for ``str_tready`` (bench)
     - 184
     - 4
   * - four-start, write offered at the bank (monitor)
     - 184
     - 4
   * - workload, beat waiting for ``str_tready`` (bench)
     - 8
     - 4
   * - workload, write offered at the bank (monitor)
     - 8
     - 4

The ``jilin_bsp8`` figures come from the same monitor on the derivative's own
copy and bench, where it reports the base arbiter's grants as faults of the
rule. The longest refill wait there is also 3 cycles. The script first
stopped with status 141 on that copy, while printing its rule faults into a
pipe that had closed. It now prints at most five with ``grep -m 5`` and then
its summary, which on the derivative's arbiter ends in REFILL WAIT FAIL with
write waits of 218 cycles (``write_priority``), 8 (workload) and 184
(``four_start``).

On a copy of the revision with the E21 fault the check fails in all three
runs, while the bench passes each of them:

.. code-block:: text

    test=write_priority: longest refill wait 5 cycles, longest write wait 4 cycles, 2464 refills, 504 waited writes
    refill wait: test=write_priority lost 5 cycles, limit 3
    test=workload,case=workload: longest refill wait 5 cycles, longest write wait 4 cycles, 1146 refills, 12 waited writes
    refill wait: test=workload,case=workload lost 5 cycles, limit 3
    test=four_start: longest refill wait 5 cycles, longest write wait 4 cycles, 400 refills, 54 waited writes
    refill wait: test=four_start lost 5 cycles, limit 3
    REFILL WAIT FAIL

What was run at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The revision's copy through the sign-off's lock, design, bench, coverage
  and mutant checks (``signoff/jilin_bsp8_eco2.toml``). The 12 runs pass,
  coverage reaches 100% of 746 lines and 450 branches, and 30 of 30 mutants
  and 20 of 20 in control are caught. The workload gives 84.6% of the peak
  context-coded bin rate over 33,423 cycles, the derivative's figures, and
  ``bench_dma_write_wait_max`` is 4 against the derivative's 8.
- ``make bsp8-eco2-refill-wait`` with the figures above, and the same check
  on the E21 fault copy and on the derivative's own copy.
- ``make bsp8-eco2-cases`` twice, which wrote the same ``tests.patch``.
- ``make eco2-refill-wait`` after the check script took its new settings,
  with the same output as before.

Gate-level simulation, equivalence, the ECO stage, the four-state checks and
the revision's timing were not run for these notes.
