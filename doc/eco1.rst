eco1: bypass alignment
======================

eco1 adds the bypass alignment of the H.265 high-throughput 4:4:4 profiles.
With ``PROFILE[0]`` set, every ``BYP_RUN`` starts with the range forced to 256
unless its bit 7 (``NOALIGN``) is set. With ``PROFILE[0]`` clear, bit 7 is
ignored and the lane decodes as the base does. The force is one gate in front
of each bit of every lane's range register. It acts on the edge that loads the
``BYP_RUN`` into the lane's sequencer, so the first bypass cycle already sees a
range of 256 and the four-bin bypass path is not changed. Latency and bin rate
are those of the base.

The revision is the base plus this one change and reads ``ID`` 0x4253_5002.
No revision combines eco1 and eco2. It is made by a script on the base routed
database, with the clock tree, macros and base placement frozen.

Alignment in the standard
-------------------------

ITU-T H.265 (High efficiency video coding), section 9.3.4.3.6, alignment
process prior to aligned bypass decoding, sets ``ivlCurrRange`` to 256 and
keeps ``ivlOffset``. It is invoked when
``cabac_bypass_alignment_enabled_flag`` is 1, before the
``coeff_abs_level_remaining`` and ``coeff_sign_flag`` bins of a sub-block whose
``escapeDataPresent`` is 1. Bypass decoding (section 9.3.4.3.4 of the same
standard) never writes the range, so the alignment holds for every bypass bin
up to the next context-coded or terminate bin, and a second alignment in a row
changes nothing.

Other bypass bins of an aligned slice (``mpm_idx``, ``abs_mvd_minus2``, the
suffix of the last position, the signs of a sub-block without escape data) are
decoded at the current range. A lane cannot tell them apart, so the host sets
``NOALIGN`` on each ``BYP_RUN`` that carries them. ``PROFILE[0]`` mirrors the
sequence's ``cabac_bypass_alignment_enabled_flag``. H.266 has no bypass
alignment, and the lane does not check the codec, so the host sets ``NOALIGN``
on every H.266 ``BYP_RUN`` while ``PROFILE[0]`` is set.

Changes to the interface
------------------------

These rows and sentences replace the base ones in the eco1 revision. Everything
else in the interface document holds.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4253_5002
     - [31:8] block identifier 0x425350, [7:0] revision (0x01 base, 0x02
       eco1, 0x03 eco2)
   * - 0x008
     - ``PROFILE``
     - RW
     - 0, after either reset
     - [0] bypass alignment, cleared by ``rst_n`` and by ``lite_rst_n``.
       Bits 31 to 1 read 0 and ignore writes.

.. list-table:: Operation
   :header-rows: 1

   * - Code
     - Name
     - Operands
     - Returns
   * - 0x2
     - ``BYP_RUN``
     - [3:0] bins minus 1, [7] ``NOALIGN``
     - result

- ``BYP_RUN``: with ``PROFILE[0]`` set and ``NOALIGN`` clear, the range is set
  to 256 before the first bin, and the offset and bit position are kept. Bits 6
  to 4 and 51 to 8 must be 0.
- ``PROFILE`` is written like ``CONTROL``, and both resets clear it, as
  given under Sampling and resets below.
- In the resets table ``rst_n`` also clears ``PROFILE`` and keeps ``CONTROL``
  and the context bank contents.
- The specification's ECOs bullet for eco1 reads: an AXI4-Lite bit at
  ``PROFILE[0]`` forces the range to 256 at the start of each bypass run
  inside the lane loop, except a run marked ``NOALIGN``.

.. list-table:: Meeting requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite write of ``PROFILE`` and a ``BYP_RUN``
     - A run loaded after the AXI4-Lite edge that accepts the write uses the
       new value, and one loaded at or before it the old value. A run accepted
       at edge E, with the issue unit and the lane otherwise idle, loads at
       edge E+3.
   * - the same, seen at the ports
     - For each lane, the runs that use the new value are the later ones of
       that lane. A run whose result has left the result port before the write
       is accepted uses the old value. A run accepted on the issue port after
       the write response has been taken uses the new value. Between those the
       switch point is free, and one write can take effect at different
       operations in different lanes.
   * - write of ``PROFILE`` during a run
     - The run finishes as it started.
   * - write of ``PROFILE`` and a core reset
     - A write accepted before the reset is cleared by it. None is accepted
       during it, and one accepted after it keeps its value.

To change the mode at a known operation, the host sends ``SYNC`` to the lanes,
waits for its response, writes ``PROFILE`` and waits for the write response
before it issues more. In normal use ``PROFILE[0]`` changes only between coded
video sequences.

Where a run starts
------------------

Every ``BYP_RUN`` that is not marked starts an alignment, whatever precedes it
in the lane. When it loads in the same cycle as the last stage B of the
preceding operation or its initialization, the force replaces that range
only. The offset and bit position take their update, as in the standard, where
the alignment follows the renormalization of the previous bin.

.. list-table::
   :header-rows: 1

   * - Preceding operation
     - Outcome
   * - ``CTX_RUN``, ``TERM`` with bin 0
     - the standard's case: range 256 in place of the renormalized 256 to 510
   * - ``DEC_INIT``, ``LANE_START``
     - range 256 in place of 510, offset from the first 9 bits
   * - ``TERM`` with bin 1, ``RAW``
     - the decoder is stopped with an offset of at least 254, so the first bin
       is 1 as in the base and later bins are undefined
   * - ``BYP_RUN``, aligned or not
     - the range is 256 after an aligned run and stays so, so the group of
       aligned bins that the host split into runs of at most 16 is aligned
       once in effect

An encoder aligns by setting its range to 256 and keeping its low. Its interval
after the alignment lies inside the one before, so the offset of a conforming
stream is below 256 at every alignment. An offset of 256 or more comes only
from a stopped decoder or a damaged stream. The first bin of such a run is 1,
and later bins and the decoder state are undefined until ``DEC_INIT``,
``LANE_START`` or reset.

Four-bin parallel path
~~~~~~~~~~~~~~~~~~~~~~

The path compares the offset extended by the next four bits with the range
times 1 to 15. At range 256 the multiples are ``k << 8``, so the bins of a
cycle are the top bits of the offset and the new offset is the offset shifted
left with the new bits. The model's self-check compares the lane's parallel
step at range 256 with the bit-serial rule for every offset below 256, all 16
look-ahead values and 1 to 4 bins, and checks that any larger offset gives a
first bin of 1.

Forcing the range in the first bypass cycle instead would put a shift path and
a multiplexer at the end of the bypass path, which has less slack than the
range update.

Sampling and resets
-------------------

Each lane samples ``PROFILE[0]`` once per ``BYP_RUN``, on the edge that loads
it. The sample sits in the sequencer's ``x_step`` flop, the step flag of
``CTX_RUN``, which has no use in a ``BYP_RUN``. There it holds ``NOALIGN``, and
it is set at every edge of the run at which ``PROFILE[0]`` is clear. A later
write of ``PROFILE`` can therefore only end the force, and by then the range
is 256 and stays so. No run is half aligned.

Both resets clear ``PROFILE[0]``, so the lanes leave either reset with the
base decoding, whatever the register held before. ``profile_q`` is clocked by
``lite_clk`` and takes the core logic's reset (``core_rst_n``, the last of the
four reset flops) as a second synchronous reset. Below, S is the first ``clk``
edge that samples ``rst_n`` low, N is the number of edges that sample it low
(at least 8), and an AXI4-Lite edge is a ``clk`` edge at which ``lite_clk``
rises.

- The core logic is in reset at edges S+4 to S+N+3. ``PROFILE[0]`` is cleared
  at every AXI4-Lite edge among them, the first being S+4 or S+5, so a reset of
  minimum length clears it at exactly four of them.
- A write of ``PROFILE`` accepted before the core reset, at the latest at the
  first AXI4-Lite edge after S (S+1 or S+2), is answered OKAY and then
  cleared. The ready outputs are low from that edge until the core logic has
  left reset, so no write is accepted during it. A write offered meanwhile is
  accepted at S+N+6 or S+N+7, if no earlier response is waiting, and keeps
  its value.
- After a core reset alone ``PROFILE`` reads 0 until the next write, and every
  ``BYP_RUN`` decodes at its current range, as in the base. This holds from
  any start state, because ``PROFILE`` is written only at an edge that takes a
  channel of the write. The slave's held-channel flags, which only
  ``lite_rst_n`` clears, cannot write it by themselves.
- Every lane gets edge S+4 through its clock gate and resets its sequencer
  there, so operations in flight are dropped as in the base and no run sees
  the clear. A run that loads after a write of 1 accepted at S+1 or S+2 is
  aligned, but it is dropped at S+4 with the rest. From S+4 the next busy
  state is 0, so no force happens, and the range takes 510 as in the base.
- ``lite_rst_n`` clears ``PROFILE[0]`` at every AXI4-Lite edge that samples it
  low. For the lanes this is a write of 0 at the first such edge, and runs in
  flight finish as they started. A write accepted at or before that edge is
  cleared with the rest, and its response is dropped if it has not been
  taken. A write offered during the reset is accepted after it and keeps its
  value.
- ``x_step`` has no reset. The force also needs the next busy state, which is
  0 during reset and until the first operation loads, so the range never
  takes an unknown value.

RTL change
----------

``eco/eco1/rtl.patch`` changes four files.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``bsp_regs``
     - ``BLOCK_ID`` 0x4253_5002. ``profile_q`` at word address 2, written
       like ``control_q`` but only at an edge that takes a write channel
       (``profile_write``), cleared by ``lite_rst_n`` or ``core_rst_n`` and
       read back. Output ``bypass_align``.
   * - ``jilin_bsp``
     - ``bypass_align`` from ``u_regs`` to every lane.
   * - ``bsp_lane``
     - The sequencer's next state is named (``busy_next``, ``code_next``,
       ``step_next``) and loads ``x_busy`` and ``x_code`` directly.
       ``x_step`` takes ``step_kept = step_next | (bypass_next &
       ~bypass_align)``, and ``range_align = busy_next & bypass_next &
       ~step_kept`` goes to the decoder, where ``bypass_next`` is
       ``code_next == OP_BYP_RUN``.
   * - ``bsp_lane_decoder``
     - After the chain of range and offset updates, a separate
       ``if (range_align) range_q <= 9'd256;`` in the branch out of reset.

The force must stay outside the update chain. Inside it, it would also drop
the offset update of the last bin or of the initialization in the same cycle.
It sits in the branch out of reset, so synthesis keeps 510 as the reset value
of the range register. Placed ahead of the reset, the force would become the
register's reset in Yosys. The two forms are equal, because ``range_align`` is
low whenever ``core_rst_n`` is. The next-state names are the D nets of named
registers, so the patched RTL and the ECO netlist are the same functions of
the same registers.

ECO stage
---------

Every new gate hangs on a net that a named register or a port defines: the D
nets of ``x_busy``, ``x_code[3:0]``, ``x_step`` and ``range_q[8:0]`` in each
lane, the write decode and read data of ``u_regs``, and the AXI4-Lite inputs
behind any hold buffers.

.. list-table:: Cells in each lane (``g_lane[N].u_lane``, N from 0 to 5)
   :header-rows: 1

   * - Cells
     - Function
   * - NOR3, AND2
     - ``bypass_next`` from the ``x_code`` D nets
   * - AO21
     - ``step_kept`` into the D pin of ``x_step``, from its old D net,
       ``bypass_next`` and the complement of ``PROFILE[0]`` (the QN of
       ``profile_q``)
   * - NAND2, NOR2, INV
     - ``range_align`` and its complement from the ``x_busy`` D net,
       ``bypass_next`` and ``step_kept``
   * - 8 AND2, 1 OR2
     - in ``u_decoder``, between the old D net and the D pin of each range
       register, bits 7 to 0 ANDed with the complement, bit 8 ORed with
       ``range_align``

The 54 range registers (``range_q[0]$_SDFFE_PP0P_`` and
``range_q[1]$_SDFFE_PP1P_`` to ``range_q[8]`` in each ``u_decoder``) are
SDFHx1 flops. No lane gets a new flop. In ``u_regs`` the stage adds
``profile_q``, its write decode, its reset from ``lite_rst_n`` and from the
``u_regs`` input ``core_rst_n`` (the output of ``core_reset_q[3]``), and the
read change in front of the read data registers of ``cfg_rdata[0]`` and
``cfg_rdata[1]`` (``PROFILE[0]`` on bit 0 for address 2, bits 1 and 0 of the
new ``ID`` for address 0).

Synthesis of the patched RTL names some registers differently from the base
netlist. ``x_busy``, ``x_code`` and ``x_step`` become plain flops
(``$_DFF_P_``), because their next state also feeds the force, and
``range_q[1]`` to ``[7]`` are named ``$_SDFFE_PN1P_``. The equivalence check
matches them as renamed registers.

``profile_q`` joins the ``lite_clk`` leaf that clocks ``control_q``, its SE
pin goes on ``control_q``'s SE net, and it follows ``control_q`` in its scan
chain. All three are found from ``control_q``, not by the current names. The
chain grows by one flop and an inverting stage, so its polarity after the new
flop flips.

- Only the fill under the new cells is removed, and none is put back there.
  Base cells are locked during legalization, so none moves. A failed
  legalization needs more whitespace, not moves.
- The ``[frozen]`` table of ``signoff/jilin_bsp_eco1.toml`` lists under
  ``except``, each with its reason: ``profile_q`` as a new sink of its
  ``lite_clk`` leaf, and every fill cell removed under the new cells.
- Fill is counted with the logic against the specification's limit of 400, as
  in eco2.

.. list-table:: Instances added or removed, estimate
   :header-rows: 1

   * - Part
     - Instances
   * - lane gates, 15 a lane
     - 90
   * - buffers on the complement of ``range_align``, if repair asks
     - 0 to 6
   * - ``u_regs``: ``profile_q``, write decode, reset, read and ``ID`` bits
     - about 35
   * - buffers on ``bypass_align`` (about 450 um to six lanes) and hold
       buffers on the new AXI4-Lite paths
     - about 14
   * - fill cells removed under the new cells
     - about 100 to 150
   * - total, against 400
     - about 245 to 300

Timing
~~~~~~

The range gate follows stage B's range select and renormalization shift at
the D pin, so it lengthens the range update of every context-coded and
terminate bin. It is on neither stage A nor the bypass path. An LVT
``AND2x2`` costs about 37 ps at SS with 40 ps of input slew and 2.88 fF, and
the specification keeps at least 60 ps of setup slack at SS on every range
update path of the base for it (section Range update margin for eco1). Its
other input comes from the sequencer's next state, which settles well before
the range.

``bypass_align`` is a one-cycle path from ``lite_clk`` into every lane branch
of ``clk``, of the same kind as ``control_q`` to the bin counter, routed across
the centre column.

Verification
------------

The reference model takes a revision, base by default, so every base case and
result is unchanged. In eco1 it holds ``PROFILE[0]``, changed by register
writes that stand in the operation sequence and cleared by either reset,
accepts bit 7 of ``BYP_RUN``, and aligns before the first bin of an aligned
run. ``python3 -m model.cases --revision eco1 tests/cases`` writes the base
folders unchanged and four ``align_*`` folders, whose ``writes.hex`` gives each
``PROFILE`` write and how the testbench makes it. ``python3 -m model.selftest --revision eco1
tests/cases`` adds a round trip with aligned groups that checks the offset at
every alignment, the parallel step above, a run after a core reset with
``PROFILE[0]`` set, and the vector files of the new cases.

The testbench adds one run, ``+test=bypass_align``, the twelfth that the
sign-off's bench allows. The base runs are unchanged apart from ``ID``, the
``PROFILE`` read-backs, and a write of 0xFFFF_FFFE in place of 0xFFFF_FFFF
before the AXI4-Lite reset run, whose case is decoded with ``PROFILE[0]``
clear. Every result is compared with the model. The bench runs from the
project's root, so the eco1 design file gives every run the copy's case folder
with ``+cases=``, and a missing case fails the run.

.. list-table:: Parts of ``+test=bypass_align``
   :header-rows: 1

   * - Part
     - Check
   * - ``ID``, and ``PROFILE`` written with ``cfg_wstrb`` 0 and with bits 31
       to 1 set
     - read-back
   * - ``PROFILE`` 1, then a core reset alone at minimum length
     - ``PROFILE`` reads 0, then ``align_reset_off``, whose first ``BYP_RUN``
       gives another result in every lane if it is aligned
   * - ``align_ops`` back to back, with idle gaps between operations, and with
       stream gaps and result backpressure
     - ``PROFILE[0]`` clear with ``NOALIGN`` at random, an aligned run after
       every operation of the table above, from all four H.265 range
       quarters and on the H.266 lane, aligned runs of 1 to 16 bins with
       offsets 0x00, 0x55, 0x80 and 0xFF at the alignment, and every run
       marked with ``PROFILE[0]`` set
   * - ``align_switch``, a 16-bin run on an idle lane with the ``PROFILE``
       write accepted 0 to 6 cycles after the run, both ways
     - new value up to 2 cycles, old value from 3. The data is chosen so that
       the other value, and for a write of 1 a split of the run at any cycle
       boundary, gives another result.
   * - ``align_switch``, runs queued at different depths on all lanes while
       ``PROFILE`` is written, both ways
     - one switch point per lane within the port rule above. The data is
       chosen so that every first aligned run of a lane gives other values.
       Only ``BYP_RUN`` comes between the write and the ``LANE_START`` that
       rejoins the lanes.
   * - core reset at minimum length starting in every cycle from 4 before to
       7 after a ``PROFILE`` write of 1 and of 0 is offered
     - ``ID`` and ``PROFILE`` read after the reset, the written value if
       the write is accepted after the reset and 0 if before, then
       ``align_reset_on`` or ``align_reset_off``
   * - AXI4-Lite reset at minimum length over the same cycles of a write of 1,
       after a core reset
     - ``PROFILE`` 1 only when the write is accepted after the reset, then
       the matching case
   * - core reset at each of 21 cycles over a context-coded run and the
       aligned run behind it, with ``PROFILE`` 1
     - ``PROFILE`` 0, ``align_reset_off`` afterwards
   * - AXI4-Lite reset one cycle after an aligned run loads
     - the run stays aligned, ``PROFILE`` reads 0

The sustained workload keeps its base case, since the revision adds no cycle.

On the patched sources the sign-off's design, bench, coverage and mutant
checks pass: 12 runs, 100% of 757 lines and 460 branches, 30 of 30 and 20 of
20 mutants. No mutant of that draw falls in the new logic, so six hand-made
faults stand in for them (a force that follows ``PROFILE`` without a sample,
the sense of ``NOALIGN`` inverted, the force inside the update chain,
``PROFILE`` kept through ``lite_rst_n``, ``PROFILE`` kept through a core
reset, and the base ``ID``), and each one fails ``+test=bypass_align``. The
workload reaches 86.8% of the peak context-coded bin rate, as in the base.

The four-state check passes in Icarus for ``reset_min``, ``regs``,
``reset_core``, ``reset_lite`` and ``bypass_align`` on the patched RTL, and
so do the same five runs on the resynthesized netlist (``make eco1-synth``)
with the kit's cell functions. On that netlist ``reset_min`` at seed 3 failed
at cycle 158 while only ``lite_rst_n`` cleared ``PROFILE``, and again when the
core reset cleared it but a write did not need a channel taken. The ECO stage
has not been run on this RTL, so equivalence and every check of the ECO
netlist and of the final netlist are open.

Eight-lane revision jilin_bsp8_eco1
-----------------------------------

``jilin_bsp8_eco1`` is the derivative ``jilin_bsp8`` with this change. Its
RTL is the derivative's sources with the same edits to the same four files,
so ``bypass_align`` reaches all eight lanes, and lanes 6 and 7 get the
sequencer and range gates of the other lanes. Everything above holds at eight
lanes. Only the ``ID`` value differs.

.. list-table:: ``ID`` of the eight-lane macro
   :header-rows: 1

   * - Database
     - ``ID``
   * - ``jilin_bsp8``
     - 0x4253_3801
   * - ``jilin_bsp8_eco1``
     - 0x4253_3802

The revision's patches are in ``bsp8/eco1/``, a folder that neither the
derivative's nor the base revisions' patch lists read, so their stamps keep
their content. ``make bsp8-eco1-source`` copies the sources to
``build/bsp8/eco1/src`` and applies ``bsp8/rtl.patch`` and then
``model.patch``, ``rtl.patch``, ``tb.patch`` and ``tests.patch`` of that
folder. The base revision's patches are not stacked, because they rewrite
the ``ID`` line that the derivative has already changed.

Model and cases
~~~~~~~~~~~~~~~

The model patch is the base revision's, with the codec of each lane taken
from the lane count: lane 4 decodes H.266 and every other lane H.265. At six
lanes this is the base revision's assignment, and the six-lane cases come out
as before. At eight lanes the timed ``PROFILE`` writes of ``align_switch``
fall on each of the H.265 lanes 0 to 3 and 5 to 7 twice, once in each
direction, and the loose writes meet runs queued on all eight lanes.
``align_ops`` is only written when every H.265 lane has a ``BYP_RUN`` aligned
with ``PROFILE[0]`` set, one marked ``NOALIGN`` with ``PROFILE[0]`` set, and
one with ``PROFILE[0]`` clear. It also changes every window entry of every
lane by context-coded bins and reads it back through its binding after an
aligned run.

The cases are generated. ``make bsp8-eco1-cases`` applies every patch of the
revision except ``tests.patch`` to a scratch copy, runs ``python3 -m
model.cases --lanes 8 --revision eco1`` into a copy of ``tests/cases8``,
fails if any of the derivative's folders changes, and writes the new
``align_*`` folders as ``bsp8/eco1/tests.patch`` with the timestamps cut from
its headers. Two runs give the same patch. ``make bsp8-eco1-selftest`` runs
the revision's model self-check at eight lanes on the copy's cases.

Testbench
~~~~~~~~~

The bench patch is the base revision's bench with three changes:

- ``ID`` is expected to read 0x4253_3802 at eight lanes (``regs``,
  ``reset_lite``, ``reset_min`` and ``bypass_align``).
- Cases are read from the folder that ``BSP_CASES`` names, or from
  ``+cases=``. The design file names the copy's ``tests/cases8``.
- ``+then=TEST`` runs a second test after the first in the same simulation.
  The bench's state and ports are cleared in between, and the second test
  takes the run's seed and its own traffic defaults.

The sign-off bench allows twelve runs and the derivative already has
twelve, so ``bypass_align`` follows ``regs`` in the run
``+test=regs +then=bypass_align``. The other eleven runs are the derivative's.
Every run reads its cases from the copy, and a missing case fails the run.

.. list-table:: Sign-off of the sources (design, bench, coverage, mutants)
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - 12 runs pass, ``ctx_rate_pct`` 84.6 over 4 bins a cycle
   * - coverage
     - 100% of 758 lines and of 460 branches
   * - mutants
     - 30 of 30 caught, and 20 of 20 in control logic
   * - time
     - 5 min 16 s at ``-j 3`` (mutants 314 s)

The first run of the mutants check left one survivor in the derivative's own
logic. With the bind condition of window entry 7 of lane 7 stuck at 1, the
entry's binding address follows the operation at the head of the queue, and
a ``CTX_READ`` of its address misses the window. The derivative's cases read
bound entries on some lanes only, so ``align_ops`` now reads every entry of
every lane back. With the mutant, response 63 of ``align_ops`` then reads the
bank's older word. The design was not changed.

No mutant of the draw falls in the new logic, so hand-made faults stand in
for them, as on the base revision. Each of these bad inputs was seen to
fail, the faults in a copy of the revision's sources with the bench built by
Verilator:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - ``bypass_align`` tied low in lanes 6 and 7
     - ``+test=regs +then=bypass_align`` fails from result 27 of
       ``align_ops`` on, in lanes 6 and 7 only
   * - the sense of ``NOALIGN`` inverted
     - fails from result 27 of ``align_ops`` on, in every H.265 lane
   * - ``PROFILE`` kept through a core reset
     - ``PROFILE`` reads 1 after a core reset alone, and ``align_reset_off``
       differs in all eight lanes
   * - ``PROFILE`` kept through ``lite_rst_n``
     - ``PROFILE`` reads 1 after an AXI4-Lite reset at offset 0 of a write,
       and ``align_reset_off`` differs in all eight lanes
   * - ``BLOCK_ID`` 0x4253_3801
     - ``regs`` and ``bypass_align`` fail on every ``ID`` read (0x4253_3801
       read, 0x4253_3802 expected)
   * - ``+then=`` with an unknown test
     - the run fails with ``unknown test``
   * - ``align_ops`` with lane 7 left out of every ``BYP_RUN`` made with
       ``PROFILE[0]`` clear
     - the case is not written (lane 7 lacks a run with ``PROFILE[0]`` clear)
   * - a model change that alters the ``latency`` case
     - ``make bsp8-eco1-cases`` stops at the comparison and keeps the old
       ``tests.patch``

The ECO stage, equivalence and every check of the ECO and final netlists have
not been run for this revision.

Open points
-----------

- The requirement forces every bypass run while the configuration bit is set.
  The revision does so for every ``BYP_RUN`` of the base format, and the host
  must mark the runs that the standard does not align. The customer's profile
  commitment has not confirmed this yet.
- The parallel path is correct only because no bypass cycle falls in the cycle
  that loads its run. A later change that lets a run begin in its load cycle
  breaks alignment.
- Holding the sample in ``x_step`` relies on ``x_step`` having no meaning in a
  ``BYP_RUN`` and on bypass bins never writing the range.
