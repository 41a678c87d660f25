jilin-bsp design review
=======================

The plan was reviewed three times before design work, on ordinary operation,
on limits, errors and mode changes, and on budgets. A second reading of the
plan added six cases (R11 to R16), and the first routed pass added R17. The
plans of the two ECOs were reviewed the same way, by a reviewer who had only
the requirements, the specification and the plans, and added E1 to E7 (eco1)
and E20 to E24 (eco2). Gate simulation of eco1 added E8. The plan of the
eight-lane derivative ``jilin_bsp8`` was reviewed twice, once with the plan
(D1 to D5) and once by a reviewer who had only the requirements, the
specification, the interface and the plan (D6 to D11). The plan's section on
the derivative's revisions ``jilin_bsp8_eco1`` and ``jilin_bsp8_eco2`` added
D12 to D16. Each row gives the failing case, its severity, the fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``lite_clk`` one core cycle late. With ``lite_phase`` high in the cycle
       before the SoC's AXI4-Lite edge, the gate passes the edge after it.
       AXI4-Lite inputs are then sampled 1,176 ps after launch against a
       1,180 ps outside delay, and the generated clock cannot show it.
     - high
     - ``lite_phase`` is high in the core cycle that begins with each
       AXI4-Lite edge and is registered once without reset, so ``lite_clk``
       rises with the SoC's clock.
     - bench: every change of a ``cfg_*`` output follows an AXI4-Lite edge,
       checked in every run
   * - R2
     - Lane clock gate closed with a result pending, or during reset. A
       one-bin operation leaves its result, the gate closes, the valid flag
       cannot clear, and later results come one operation late. A lane that
       is idle at reset never sees an edge of its synchronous reset.
     - high
     - The gate enable covers a non-empty result FIFO and the core reset.
     - bench ``random_2`` (result backpressure on single lanes),
       ``reset_min`` (random start, idle lanes)
   * - R3
     - In-order results with one result register per lane stall a lane
       behind the slowest lane of an earlier operation. Runs of about four bins
       reach 57% of peak.
     - high
     - Eight-entry result FIFO per lane, 48-entry order FIFO in the packer,
       both bypassed when empty. Issue stalls when the order FIFO is full.
     - bench ``workload``: ``FIGURE ctx_rate_pct`` at least 80
   * - R4
     - Refill priority deadlocks on an empty ring: the refill of a just
       started lane wins every cycle and the write that would fill the ring
       never gets the port.
     - high
     - A refill request arbitrates only while its ring holds a word.
     - bench ``ring`` (lane start before stream data, a ring ending empty
       while other lanes receive data)
   * - R5
     - The outline left out the 6 um pin-edge halos. At the plan's first size
       the cells would fill 54% of the free area and the bank column would not
       fit.
     - high
     - The core is sized with halos included, from the first synthesis.
     - floorplan run and the floorplan check (utilization, bank column)
   * - R6
     - AXI4-Lite accepts a write for the core during a core reset and answers
       OKAY, while the core side is in reset.
     - medium
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low while a
       registered copy of ``rst_n`` is asserted.
     - bench ``reset_core``, ``reset_min`` (access in each cycle of a core
       reset and in the first cycle after)
   * - R7
     - Whole-window load and store stop the loop for 16 cycles. A lane that
       swaps its contexts after each 16-bin run decodes 67% of the time.
     - medium
     - Per-entry load and store in the background with a busy bit per entry.
     - bench ``workload`` (context swaps between runs)
   * - R8
     - Without a skid buffer the issue port loses an operation that was
       accepted while the broadcast register stalls on a nearly full lane
       queue.
     - medium
     - Three-entry skid FIFO after the issue input register, bypassed when
       empty, ``iss_ready`` from its level.
     - bench ``random_1`` (back-to-back issue, single-lane masks), every
       accepted operation answered
   * - R9
     - Sixteen chains cannot be one per lane and under 600 flops, since a lane
       holds about 880 flops.
     - medium
     - Sixteen chains of about 650 flops by location, twelve through pairs of
       neighbouring lanes.
     - scan shift simulation through every chain, chain check in CI
   * - R10
     - Four chained bypass steps and H.266 stage A with the LPS index inside
       it take about 1,200 ps at SS against about 990 ps available.
     - medium
     - Bypass bins in parallel by comparison with multiples of the range, the
       next entry's state sum formed during stage B.
     - placed timing at SS, worst paths through the lane
   * - R11
     - Wavefront rows cannot take their starting contexts from the row above:
       no operation reads a context back, and the AXI4-Lite map is too small
       to hold the banks.
     - high
     - ``CTX_READ`` returns one entry on the response port, the window copy
       when an entry is bound to the address.
     - bench ``ops_h265``, ``ops_h266`` (bound and unbound reads, and a write
       that unbinds, on every lane)
   * - R12
     - A refill taken ahead of need takes the first word of the next
       substream, and the next lane start loses it.
     - high
     - A last-word flag per ring word from ``str_tlast``. Refills stop after
       it, and ``LANE_START`` discards to it and begins at the next word.
     - bench ``ring`` (substreams back to back in one ring)
   * - R13
     - An H.266 substream needs about 370 contexts against 256 bank words,
       and adapted entries could not be saved.
     - medium
     - ``CTX_READ`` lets the host save and reload rarely used contexts.
       Which contexts stay resident is the host's choice.
     - bench ``ops_h266``; swaps in ``workload``
   * - R14
     - H.265 PCM samples cannot be read, and decoding cannot resume after
       them.
     - medium
     - ``RAW`` reads 1 to 16 raw bits, byte-aligned on request, and
       ``DEC_INIT`` initializes the decoder at the current position.
     - bench ``ops_h265`` (terminate bin 1, aligned raw read, ``DEC_INIT``)
   * - R15
     - A refill request waiting on an empty ring keeps every lane clocked
       through standby.
     - medium
     - The lane gate is enabled from the bank's grant until the word arrives,
       never by a waiting request.
     - idle window after the workload (bench ``workload``); ``make
       idle-power`` on the final database, 9.6% of workload power at SS
   * - R16
     - AXI4-Lite accepts a write at the edge after the core has entered reset,
       and the command is lost.
     - medium
     - The core logic enters reset four cycles after ``rst_n``, and the ready
       outputs fall first, so every accepted write takes effect before it.
     - bench ``reset_min`` (core reset in each cycle of a write)
   * - R17
     - The first routed pass idled at 28.6% of workload standard-cell power
       at SS, against 15%. About 2,000 data flops of the stream banks, issue
       unit, stream input and packer stayed on the ungated tree, and SLVT
       cells gave most of the leakage.
     - medium
     - A data clock gate in each of those units, enabled only while the unit
       has work, and a threshold swap by slack after routing.
     - ``make idle-power`` on the final database (9.6% at SS); bench runs
       for function
   * - E1
     - The ECO stage removes every filler cell and puts it back, and the
       ``[frozen]`` table has no ``except`` list. The frozen clock tree check
       then fails on ``profile_q``, a new sink of a ``lite_clk`` leaf, the
       placement check fails on every fill cell not restored under its name
       and place, and a global refill touches thousands of instances, which
       eco1 left out of its count of 400 while eco2 counts fill.
     - high
     - Only the fill under the new cells is removed. ``profile_q`` as a new
       sink and every removed fill cell stand under ``except`` of the eco1
       ``[frozen]`` table, each with its reason. Fill is counted with the
       logic against the 400, as in eco2 (estimate 245 to 300).
     - eco1 sign-off: frozen and placement checks; instance count of the ECO
       stage
   * - E2
     - The specification says that eco1 forces the range at the start of
       each bypass run, while the eco1 plan forced only runs with an align
       bit set. A testbench written from the specification sends a base
       ``BYP_RUN`` with ``PROFILE[0]`` set and expects range 256, and the
       plan's RTL keeps the range.
     - medium
     - The sense is inverted: with ``PROFILE[0]`` set every ``BYP_RUN``
       is aligned unless its bit 7 (``NOALIGN``) is set, which the host sets
       on the bins that H.265 does not align. The specification's bullet
       and the interface rows change with it. The customer's profile
       commitment is still open.
     - bench ``bypass_align``: case ``align_ops`` (base-format runs aligned
       with ``PROFILE[0]`` set, marked runs unaligned, bit 7 ignored with
       ``PROFILE[0]`` clear)
   * - E3
     - Write of ``PROFILE`` from 1 to 0 in the second bypass cycle of a
       16-bin run. A half-aligned run in this direction equals the aligned
       one, because bypass bins never write the range, so no data meets the
       plan's condition that every split differs from both outcomes, and a
       generator written to it never ends.
     - medium
     - For 1 to 0 the data only has to tell the aligned and unaligned
       outcomes apart. The split condition stays for 0 to 1, with splits at
       the cycle boundaries of the run.
     - bench ``bypass_align``: case ``align_switch``, write accepted 0 to 6
       cycles after the run, both ways
   * - E4
     - Lane 3 holds queued runs A and B when ``PROFILE`` goes from 1 to 0. A
       test that accepts either outcome per run passes a lane where A uses
       the new value and B the old one, as two sampling points would give.
       The rejoin at ``DEC_INIT`` also fails when a context-coded bin lies
       between the write and the ``DEC_INIT``, because the two outcomes then
       renormalize by different amounts.
     - medium
     - The rule is stated at the ports: per lane the runs that use the new
       value are the later ones, a run whose result left before the write
       was accepted uses the old value, and one accepted after the write
       response the new value. The bench checks that rule, with only
       ``BYP_RUN`` between the write and a ``LANE_START`` that rejoins.
     - bench ``bypass_align``: case ``align_switch``, runs queued at
       different depths on all lanes, both ways
   * - E5
     - The eco1 plan lists seven test groups and a workload with aligned
       groups without saying how they map onto runs. As separate runs the
       eco1 bench would hold about 18 runs against the sign-off's 12.
     - medium
     - Every eco1 case is in one run, ``+test=bypass_align``, the twelfth.
       The workload keeps its base case, since the revision adds no cycle.
     - eco1 sign-off, bench check (12 runs)
   * - E6
     - The reset tests leave out resets across the ``PROFILE`` transfer from
       ``lite_clk`` to the lanes' sample on ``clk``, so nothing shows that an
       accepted write survives a core reset, or what an AXI4-Lite reset does
       to a write it cuts off.
     - medium
     - A sweep of each reset at its minimum length across every cycle of a
       ``PROFILE`` write, with a read-back and a decode afterwards, and a core
       reset at each cycle over an aligned run and its load.
     - bench ``bypass_align``: reset sweeps
   * - E7
     - eco2 sets bit 1 of ``ID`` and eco1 reads 0x4253_5002. eco2 applied on
       top of eco1 would also read 0x4253_5002, the value of eco1 alone.
     - low
     - Each revision is the base plus one change, and no combined revision
       exists. The ``ID`` field lists 0x01 base, 0x02 eco1 and 0x03 eco2.
     - bench ``bypass_align`` and ``regs``: ``ID`` read
   * - E8
     - ``reset_min`` from a random start state applies the core reset alone,
       with ``lite_rst_n`` never asserted, and then runs case
       ``after_reset``. Only ``lite_rst_n`` cleared ``PROFILE``, so
       ``PROFILE[0]`` kept its start-up value and the lanes' force followed
       it. In four-state gate simulation of the eco1 netlists the bypass
       results of lane 5 go unknown (seed 3, result 9 of ``after_reset`` at
       cycle 158), and two-state gates give random values. The RTL passed
       only because ``if (range_align)`` treats an unknown condition as
       false.
     - high
     - A core reset clears ``PROFILE[0]`` as well. ``profile_q`` takes
       ``core_rst_n`` as a second synchronous reset, and no write meets it,
       because the AXI4-Lite handshakes are closed while the core is in
       reset. A ``PROFILE`` write also needs a channel taken at its edge,
       because the held-channel flags keep their start-up state without
       ``lite_rst_n``, and in four-state gates they wrote an unknown
       ``PROFILE`` again once the core reset ended. A write accepted before
       a core reset is cleared by it, which replaces the rule of E6 that it
       survives.
     - bench ``reset_min`` on the netlists (sign-off gate simulation and the
       netlist four-state check); bench ``bypass_align``: ``PROFILE`` 1, a
       core reset alone, ``PROFILE`` reads 0 and the next ``BYP_RUN`` is not
       aligned
   * - E20
     - eco2: the refill that a waiting write displaces is not served in the
       next cycle. Bank 0 with three lanes discarding and a write offered
       throughout: lane 2, 1, 0 and 2 are granted in cycles 1 to 4 and the
       write wins cycle 5, displacing lane 1. In cycle 6 lanes 0 and 1 are
       both eligible, and round robin from lane 2 takes lane 0, so lane 1
       waits until cycle 7. A test of "served in the next cycle" fails on a
       correct arbiter, and RTL built to pass it breaks round robin.
     - medium
     - In the write's cycle the round-robin pointer, the ring read pointer
       and ``read_q`` do not move and the displaced request stays eligible.
       It then competes in round-robin order, within the refill-wait bound
       of E21.
     - ``make eco2-refill-wait``: the monitor checks ``wr_grant`` against
       the rule in every cycle and the wait of every eligible refill
   * - E21
     - eco2: the refill-wait bound was stated as 3, where the rules give 2
       at three lanes a bank. The write wins only after four refill grants
       in a row, which three lanes that are each busy for two cycles give
       only as a rotation X, Y, Z, X, so just one lane is eligible in the
       write's cycle. An arbiter that moves the pointer to the displaced lane
       (grants 2, 0, 1, 2, write, 1, 2, 0) makes lane 0 lose 3 cycles, which a
       limit of 3 accepts.
     - medium
     - Bound 2 lost cycles at three lanes a bank (3 at four), as in the
       base. Monitor limit and ``refill_wait_max_cycles`` target at 2.
     - ``make eco2-refill-wait`` on ``write_priority`` and the workload
       (longest refill wait 2 cycles); seen failing with 3 on the
       pointer-moving arbiter
   * - E22
     - eco2: the reset-in-a-wait test dropped ``rst_n`` while the write had
       lost 1, 2 and 3 cycles. The core enters reset four cycles later and
       the bank keeps arbitrating meanwhile, so the counts actually cleared
       were others. A stale count cannot show at the ports either, since the
       rings are empty after a core reset and the first write always wins.
     - low
     - ``rst_n`` is first sampled low at edge A+2, A+3 and A+4 after a beat
       accepted at edge A in the steady pattern, so the head word has lost
       1, 2 and 3 cycles when ``core_rst_n`` falls. The counter stays on the
       ungated tree as arbiter control, and equivalence with the patched RTL
       covers the clear.
     - bench ``write_priority`` (reset in a wait); the monitor of ``make
       eco2-refill-wait`` reports the count at each core reset (1, 2, 3);
       sign-off equivalence of the eco2 netlist
   * - E23
     - eco2 replaced only the interface's meeting-requests row. The
       interface's stream-rings bullet and the specification's stream rings
       paragraph still said that a refill always wins, and the register
       table's ``ID`` still read 0x4253_5001, so the revision had two rules
       for one arbiter.
     - low
     - The eco2 notes list every base sentence and row that changes: the
       specification's stream rings paragraph, the interface's stream-rings
       bullet, ``ID`` row and meeting-requests row.
     - bench ``write_priority`` and ``regs`` (``ID`` 0x4253_5003), written
       from the eco2 notes
   * - E24
     - eco2 could "ship with or without eco1", but both ECOs set bit 1 of
       ``ID``. eco2 applied on top of eco1 would read 0x4253_5002, the value
       of eco1 alone.
     - low
     - Each revision is built from the base database with its own change
       alone, and no combined revision exists. ``ID`` is 0x4253_5001 for the
       base, 0x4253_5002 for eco1 and 0x4253_5003 for eco2.
     - bench ``regs`` of each revision
   * - D1
     - The bench, model and cases were six-lane only. Run as it stood, the derivative's configuration would simulate six lanes and print the base's 86.8%, and with only the bench's count raised the six-lane workload gives 65.1%. Bank slots 3 and 7, ring words 192 to 255 and the fourth arbiter requester had never been simulated.
     - high
     - The lane count is a define of the bench (``BSP_LANES``, ``BSP_TOP``) and an argument of the model and case generator (``--lanes``). The derivative has its own cases in ``tests/cases8`` and design file, an eight-lane workload (rows on lanes 0 to 3, tiles on 4 to 7), a ring case through slots 3 and 7 and a four-start test. The six-lane cases regenerate byte for byte and the eco1 and eco2 patches still apply.
     - derivative bench: 12 runs at eight lanes, ``ctx_rate_pct`` 84.6; base, eco1 and eco2 bench unchanged
   * - D2
     - The planned size of 228,000 cells lets the size check pass up to 342,000 cells, while the route memory fits only about 125,000. The second review asked for a lock at 125,000 cells.
     - medium
     - Not changed: the planned size is the specification's locked limit. The derivative's netlist has 114,596 cells and its route runs alone on the machine.
     - peak memory of the derivative's route in ``runs/bsp8.rst``
   * - D3
     - The outline was not fixed before layout. A die widened to 265.6 by 166 um after an overflowing global route would fall to about 42% and no locked check would fail.
     - medium
     - The outline is derived by the specification's rule from the first synthesis (``bsp8/outline.tcl``) before any floorplan run, and goes into ``signoff/jilin_bsp8.toml`` as a die-area goal in the same commit.
     - die-area goal 41,154 to 41,156 um2; floorplan check utilization 44.3% at placement
   * - D4
     - Four refill requesters a bank hold a DMA write longer than three, and the derivative would read the base's ``ID``.
     - medium
     - The longest write wait is measured on the eight-lane workload and the four-start test and given in the integration notes, with the note that eco2's write priority is not in the derivative. ``ID`` reads 0x4253_3801 on the derivative.
     - ``FIGURE dma_write_wait_max``: 8 cycles on the workload, 184 cycles on the four-start test; bench ``regs`` at eight lanes
   * - D5
     - A rebuilt and re-signed base would be a database that never shipped: the macro script is a floorplan input of the base, and eco1 and eco2 would start from a new base.
     - medium
     - The derivative has its own flow settings, macro script, work folder and stamps. The base's stage inputs keep their content.
     - every base and revision stamp equal at 9c21a20 and after the derivative's commits (``runs/bsp8.rst``)
   * - D6
     - The specification placed each ring at ``64 * (lane mod 3)``. Read as written at eight lanes, lane 3 would overwrite lane 0's ring and words 192 to 255 would never be addressed.
     - high
     - The derivative's section of the specification gives the general rule (slot ``lane mod (LANES / 2)``, ring from word ``64 * slot``), which is what the RTL does.
     - ring case at eight lanes: rings of lanes 3 and 7 filled first, 162 words through each
   * - D7
     - At 80% of 4 bins a cycle the issue port must accept about 0.72 operations a cycle, against about 0.55 at six lanes, and a wavefront copy holds it for about 90 cycles.
     - medium
     - Measured rather than budgeted: the eight-lane workload runs on RTL before the floorplan.
     - eight-lane workload, ``ctx_rate_pct`` 84.6 over 33,423 cycles
   * - D8
     - The plan's eight-lane floorplan gave tiles of 38 by 63 um and lane regions, from the pre-trial outline. At the derivative's outline a tile is about 51.7 by 80.2 um, and the base dropped the regions.
     - low
     - The derivative's macro script derives the tiles from its own outline, and the lanes have no regions, as in the base.
     - floorplan check; lane locality 75.5% at global route; zero overflow at global route
   * - D9
     - Two macros from one RTL could give two definitions of one module name in an SoC netlist.
     - medium
     - The top is ``jilin_bsp8`` in every view, and the hierarchical netlist's modules carry the top's name (for example ``bsp_issue$jilin_bsp8.u_issue``), so no module name is shared with the base's.
     - views of ``jilin_bsp8`` (``make bsp8-views``)
   * - D10
     - Three chains a lane pair give twelve chains of 778 flops against 592 or 593 in the rest.
     - low
     - Kept, and stated in the specification. A shift takes 778 cycles.
     - floorplan check chain list; scan shift simulation of all sixteen chains
   * - D11
     - A ``LANE_START`` that makes all four lanes of a bank drop the rest of their substreams holds the bank's port for the whole drop, since refills win over writes.
     - medium
     - Not changed in the derivative, which keeps the base's arbitration. The integration notes give the figure, and eco2's write priority is the fix where it matters.
     - four-start test: 184 cycles with 46 words dropped a lane
   * - D12
     - The derivative's design file holds twelve runs, and each revision would add its own test (``bypass_align`` or ``write_priority``) as a thirteenth, against the sign-off bench's limit of twelve.
     - high
     - The bench takes ``+then=TEST``, which runs a second test in the same simulation after the first, with the bench state cleared and its own resets. Each revision's new test shares the ``regs`` run (``+test=regs +then=bypass_align``, ``+test=regs +then=write_priority``), and every derivative run stays.
     - bench of ``signoff/jilin_bsp8_eco1.toml`` and ``signoff/jilin_bsp8_eco2.toml``: 12 of 12 runs at eight lanes; an unknown ``+then`` test fails the run
   * - D13
     - The base revisions' bench patches, stacked on the derivative, would expect 0x4253_3801 or the base's 0x4253_5002 and 5003, and the new cases exist only as six-lane vectors, so lanes 6 and 7 and slots 3 and 7 would never see the change.
     - high
     - Each revision has its own RTL, model, bench and case patches in ``bsp8/eco1/`` and ``bsp8/eco2/``. The bench expects 0x4253_3802 or 0x4253_3803, and the new cases are written by the revision's model at eight lanes (``make bsp8-eco1-cases``, ``make bsp8-eco2-cases``). ``align_ops`` has a bypass run in each H.265 profile setting on every H.265 lane, lanes 6 and 7 included, and ``write_priority`` makes all four requesters of both banks compete.
     - bench ``regs`` at eight lanes (a copy with ``BLOCK_ID`` 0x4253_3801 fails every ``ID`` read); ``bypass_align`` fails in lanes 6 and 7 with their alignment tied off; ``write_priority`` at eight lanes
   * - D14
     - The refill-wait check allowed 2 lost cycles and built the six-lane bench. With four lanes of a bank made eligible at once, a correct arbiter loses 3 cycles, and the faulty arbiter of E21 loses 5 in a case that the check never ran.
     - medium
     - ``make bsp8-eco2-refill-wait`` builds the eight-lane bench of the revision with the monitor and runs ``write_priority``, the workload and ``four_start``, with a refill limit of 3 and the write limit of four waited cycles. The base's check keeps its limit of 2. ``four_start`` also fails on a beat that waits more than 4 cycles.
     - refill-wait check of ``jilin_bsp8_eco2``: refill 3 and write 4 cycles in each run; the four-start write wait falls from 184 to 4 cycles; with the E21 fault it fails with a refill wait of 5
   * - D15
     - Both base revision patches rewrite the line with ``BLOCK_ID`` 0x4253_5001, which the derivative has already changed, and a patch placed in ``bsp8/`` or ``eco/ecoN/`` would enter the stamps of release 1.1 or of a base revision.
     - medium
     - The revisions' patches are in ``bsp8/eco1/`` and ``bsp8/eco2/``, which neither ``bsp8/*.patch`` nor ``eco/ecoN/*.patch`` reads, and each revision has its own work folder and stamps under ``build/bsp8/ecoN/``.
     - all 23 stage stamps of the base, eco1, eco2 and ``jilin_bsp8`` equal at 751dd0d and after the revisions' commits (``runs/bsp8-eco.rst``)
   * - D16
     - The ``[frozen]`` table compares a revision with its own copy of its start, so a rebuilt derivative that differs by one wire would pass and ship a tree and placement that release 1.1 never had.
     - low
     - The SHA-256 of release 1.1's ``final.odb`` is recorded in ``runs/bsp8/release-1.1.sha256``, and each stage checks its start and the copy that it edits against it and stops on any other.
     - stage log line ``start ...: sha256 ..., release 1.1 record ...``; a start from the derivative's closed database stops the stage
