diff -ruN a/tb/jilin_bsp_tb.sv b/tb/jilin_bsp_tb.sv
--- a/tb/jilin_bsp_tb.sv
+++ b/tb/jilin_bsp_tb.sv
@@ -31,6 +31,11 @@
   localparam int DMA_SETTLE = 8;           // cycles for the input buffer to empty into the rings
   localparam int DMA_POLL = 128;
   localparam int RESULT_DUTY = 8;          // res_ready low one cycle in this many
+  localparam int PRIORITY_GAP = 5;         // cycles between accepted beats against continuous refills
+  localparam int PRIORITY_STEADY = 8;
+  localparam int DISCARD_SETTLE = 24;
+  localparam int FULL_HOLD = 200;
+  localparam int FULL_RESULTS = 40;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
@@ -40,7 +45,7 @@
   localparam logic [11:0] ADDRESS_BIN_COUNT = 12'h014;
   localparam logic [11:0] ADDRESS_CYCLE_COUNT = 12'h018;
   localparam logic [11:0] ADDRESS_RING_LEVEL = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4253_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4253_5003;
 
   localparam logic [3:0] OP_NONE = 4'h0;
   localparam logic [3:0] OP_CTX_RUN = 4'h1;
@@ -366,12 +371,13 @@
   int           response_count;
   int           hold_beats;
   string        loaded_case;
+  string        case_root;        // folder of the case folders, from the project's root
 
   task automatic load_case(input string name);
     string folder;
     int result_ops;
     int response_ops;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     $readmemh({folder, "meta.hex"}, meta_words);
     beat_count = int'(meta_words[0]);
     op_count = int'(meta_words[1]);
@@ -1838,6 +1844,213 @@
     lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
   endtask
 
+  // WRITE PRIORITY RUN
+  longint beat_accept_cycle [MAX_BEATS];
+  longint result_cycle [MAX_RESULTS];
+  longint quiet_latency [MAX_RESULTS];
+
+  always @(posedge clk) begin : priority_recorder
+    if (engine_on && str_tvalid === 1'b1 && str_tready === 1'b1 && beats_sent < MAX_BEATS)
+      beat_accept_cycle[beats_sent] = cycle;
+    if (core_reset_acted() && res_valid === 1'b1 && res_ready === 1'b1 && results_seen < MAX_RESULTS)
+      result_cycle[results_seen] = cycle;
+  end
+
+  task automatic find_op(input logic [3:0] opcode, input logic [7:0] mask, input int from, output int index);
+    index = from;
+    while (index < op_count && !(op_words[index][63:60] == opcode && op_words[index][59:52] == mask))
+      index = index + 1;
+    if (index == op_count)
+      report_error($sformatf("case %s has no operation %h for lanes %b from %0d", loaded_case, opcode, mask, from));
+  endtask
+
+  // worst gap between beats first to last and the longest run of gaps of exactly PRIORITY_GAP
+  task automatic beat_gaps(input int first, input int last, output longint worst, output int steady);
+    longint gap;
+    int     run;
+    worst = 0;
+    steady = 0;
+    run = 0;
+    for (int beat = first + 1; beat <= last; beat++) begin
+      gap = beat_accept_cycle[beat] - beat_accept_cycle[beat - 1];
+      if (gap > worst)
+        worst = gap;
+      run = (gap == PRIORITY_GAP) ? run + 1 : 0;
+      if (run > steady)
+        steady = run;
+    end
+  endtask
+
+  // Lanes 0 to 2 discard about 60 words each while the stream is held valid. With reset_count
+  // between 1 and 3, rst_n falls once the gaps are steady, timed so that the word at the head has
+  // lost reset_count cycles when the core enters reset, and the case is left unfinished.
+  task automatic priority_discard(input bit offer_now, input int reset_count);
+    int     restart;
+    int     burst;
+    int     steady_first;
+    int     steady;
+    longint worst;
+    longint accept;
+    load_case("priority_discard");
+    find_op(OP_LANE_START, 8'h07, 1, restart);
+    stream_limit = hold_beats;
+    op_limit = restart;
+    start_engine(offer_now);
+
+    // first substream, rings then hold about 60 words each
+    while (!(beats_sent == hold_beats && ops_sent == restart && results_seen == results_issued &&
+             responses_seen == responses_issued))
+      poll_cycle();
+    op_limit <= restart + 1;
+    while (ops_sent <= restart)
+      poll_cycle();
+    repeat (DISCARD_SETTLE) poll_cycle();
+
+    // three beats into the empty input during the discards
+    burst = beats_sent;
+    stream_limit <= burst + 3;
+    while (beats_sent < burst + 3)
+      poll_cycle();
+    if (beat_accept_cycle[burst + 2] - beat_accept_cycle[burst + 1] != PRIORITY_GAP)
+      report_error($sformatf("discard: third beat of a burst accepted %0d cycles after the second, expected %0d",
+                             beat_accept_cycle[burst + 2] - beat_accept_cycle[burst + 1], PRIORITY_GAP));
+
+    // stream held valid for the rest
+    steady_first = beats_sent;
+    stream_limit <= beat_count;
+    if (reset_count > 0) begin
+      steady = 0;
+      while (steady < PRIORITY_STEADY && beats_sent < beat_count) begin
+        poll_cycle();
+        beat_gaps(steady_first, beats_sent - 1, worst, steady);
+      end
+      accept = beat_accept_cycle[beats_sent - 1];
+      if (steady < PRIORITY_STEADY || accept != cycle) begin
+        report_error($sformatf("discard: %0d gaps of %0d in a row before the stream ended", steady, PRIORITY_GAP));
+        finish_bench();
+      end
+      repeat (reset_count) next_cycle();
+      rst_n <= 1'b0;
+      $display("PRIORITY rst_n sampled low %0d cycles after the beat accepted at cycle %0d", reset_count + 1, accept);
+      next_cycle();
+      engine_on <= 1'b0;
+      repeat (7) next_cycle();
+      rst_n <= 1'b1;
+      return;
+    end
+    while (beats_sent < beat_count)
+      poll_cycle();
+    beat_gaps(steady_first, beat_count - 1, worst, steady);
+    $display("PRIORITY discard: %0d beats held valid, worst gap %0d, %0d gaps of %0d in a row", beat_count - steady_first,
+             worst, steady, PRIORITY_GAP);
+    if (worst > PRIORITY_GAP)
+      report_error($sformatf("discard: accepted beats %0d cycles apart, at most %0d allowed", worst, PRIORITY_GAP));
+    if (steady < PRIORITY_STEADY)
+      report_error($sformatf("discard: only %0d gaps of %0d in a row, at least %0d expected", steady, PRIORITY_GAP,
+                             PRIORITY_STEADY));
+    op_limit <= op_count;
+    wait_engine_done();
+  endtask
+
+  // The same bypass runs with every word in the rings first, then with the DMA writing back to back
+  // during decoding. Any stall of a lane shows as a later result.
+  task automatic priority_bypass(input bit quiet);
+    int     preload;
+    int     late;
+    longint latency;
+    load_case("priority_bypass");
+    preload = hold_beats;
+    if (quiet)
+      hold_beats = beat_count;
+    stream_limit = hold_beats;
+    op_limit = op_count;
+    start_engine(1'b0);
+    if (!quiet) begin
+      while (responses_seen == 0)
+        poll_cycle();
+      stream_limit <= beat_count;
+    end
+    wait_engine_done();
+
+    late = 0;
+    for (int i = 0; i < result_count; i++) begin
+      latency = result_cycle[i] - result_accept_cycle[i];
+      if (quiet) begin
+        quiet_latency[i] = latency;
+      end else if (latency != quiet_latency[i]) begin
+        late = late + 1;
+        if (late <= 4)
+          report_error($sformatf("bypass: result %0d left %0d cycles after its operation with the DMA writing, %0d with it quiet",
+                                 i, latency, quiet_latency[i]));
+      end
+    end
+    if (!quiet) begin
+      $display("PRIORITY bypass: %0d beats written from cycle %0d to %0d, last result at cycle %0d, %0d results later than quiet",
+               beat_count - preload, beat_accept_cycle[preload], beat_accept_cycle[beat_count - 1],
+               result_cycle[result_count - 1], late);
+      if (beat_accept_cycle[beat_count - 1] >= result_cycle[result_count - 1])
+        report_error("bypass: the DMA finished after decoding, so writes did not meet refills");
+    end
+  endtask
+
+  // Lane 0 idle with a full ring and its next word at the head, lanes 1 and 2 decoding
+  task automatic priority_full();
+    int          held;
+    int          results_before;
+    int          lane_runs;
+    logic [31:0] level;
+    load_case("priority_full");
+    find_op(OP_BYP_RUN, 8'h01, 0, lane_runs);
+    op_limit = lane_runs;
+    start_engine(1'b0);
+    while (stream_stall_cycles < 8 && beats_sent < beat_count)
+      poll_cycle();
+    held = beats_sent;
+    results_before = results_seen;
+    if (lane_beats[0] != RING_WORDS + 3 || str_tdest != 3'd0)
+      report_error($sformatf("full ring: stream stopped after %0d words for lane 0 with a beat for lane %0d offered, expected %0d and lane 0",
+                             lane_beats[0], str_tdest, RING_WORDS + 3));
+    lite_read(ADDRESS_RING_LEVEL, level);
+    if (level !== 32'(RING_WORDS))
+      report_error($sformatf("full ring: RING_LEVEL[0] reads %0d, expected %0d", level, RING_WORDS));
+    while (cycle - beat_accept_cycle[held - 1] < FULL_HOLD) begin
+      poll_cycle();
+      if (beats_sent != held || str_tready !== 1'b0) begin
+        report_error($sformatf("full ring: beat accepted or str_tready high %0d cycles into the hold",
+                               cycle - beat_accept_cycle[held - 1]));
+        break;
+      end
+    end
+    expect_register(ADDRESS_RING_LEVEL, 32'(RING_WORDS), "full ring at the end of the hold");
+    $display("PRIORITY full ring: %0d beats held for %0d cycles, %0d results of lanes 1 and 2 meanwhile", held,
+             cycle - beat_accept_cycle[held - 1], results_seen - results_before);
+    if (results_seen - results_before < FULL_RESULTS)
+      report_error($sformatf("full ring: lanes 1 and 2 returned %0d results during the hold, at least %0d expected",
+                             results_seen - results_before, FULL_RESULTS));
+    op_limit <= op_count;
+    wait_engine_done();
+  endtask
+
+  task automatic run_write_priority();
+    initial_reset();
+    priority_discard(1'b0, 0);
+
+    // core reset with the word at the head 1, 2 and 3 cycles into its wait, each followed by a
+    // beat offered in the first cycle after rst_n rises
+    initial_reset();
+    for (int count = 1; count <= 3; count++)
+      priority_discard(count > 1, count);
+    priority_discard(1'b1, 0);
+
+    initial_reset();
+    priority_bypass(1'b1);
+    initial_reset();
+    priority_bypass(1'b0);
+
+    initial_reset();
+    priority_full();
+  endtask
+
   // BENCH STATE
   // Every test starts from idle ports and a cleared bench, the second test of a run as well.
   task automatic clear_bench();
@@ -1967,6 +2180,8 @@
       run_reset_min(seed);
     end else if (test_name == "regs") begin
       run_registers();
+    end else if (test_name == "write_priority") begin
+      run_write_priority();
     end else begin
       report_error($sformatf("unknown test %s", test_name));
     end
@@ -1995,6 +2210,8 @@
       test_name = "ops";
     if (!$value$plusargs("case=%s", case_name))
       case_name = "";
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("gaps=%d", gaps_pct))
