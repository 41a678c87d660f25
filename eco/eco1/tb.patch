diff -ruN orig/tb/jilin_bsp_tb.sv edit/tb/jilin_bsp_tb.sv
--- orig/tb/jilin_bsp_tb.sv
+++ edit/tb/jilin_bsp_tb.sv
@@ -31,6 +31,10 @@
   localparam int DMA_SETTLE = 8;           // cycles for the input buffer to empty into the rings
   localparam int DMA_POLL = 128;
   localparam int RESULT_DUTY = 8;          // res_ready low one cycle in this many
+  localparam int MAX_WRITES = 64;
+  localparam int MAX_SWITCHES = 64;
+  localparam int MAX_REGIONS = 4;
+  localparam int LOAD_DELAY = 3;           // an idle lane loads a run this many edges after it is accepted
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
@@ -40,7 +44,7 @@
   localparam logic [11:0] ADDRESS_BIN_COUNT = 12'h014;
   localparam logic [11:0] ADDRESS_CYCLE_COUNT = 12'h018;
   localparam logic [11:0] ADDRESS_RING_LEVEL = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4253_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4253_5002;
 
   localparam logic [3:0] OP_NONE = 4'h0;
   localparam logic [3:0] OP_CTX_RUN = 4'h1;
@@ -359,19 +363,30 @@
   logic [63:0]  op_words [MAX_OPS];
   logic [127:0] result_words [MAX_RESULTS];
   logic [31:0]  response_words [MAX_RESPONSES];
-  logic [31:0]  meta_words [5];
+  logic [31:0]  meta_words [7];
+  logic [71:0]  write_words [MAX_WRITES];       // {operation index, anchor, delay, value}
+  logic [127:0] switch_words [6 * MAX_SWITCHES];
+  int           write_count;
+  int           switch_count;
+  int           switch_slot [MAX_RESULTS];
+  logic [127:0] switch_data [MAX_SWITCHES];
+  longint       switch_cycle [MAX_SWITCHES];
+  bit           switch_seen [MAX_SWITCHES];
   int           beat_count;
   int           op_count;
   int           result_count;
   int           response_count;
   int           hold_beats;
   string        loaded_case;
+  string        case_folder;                    // from +cases=, else tests/cases/
 
   task automatic load_case(input string name);
     string folder;
     int result_ops;
     int response_ops;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, name, "/"};
+    foreach (meta_words[i])
+      meta_words[i] = 32'h0;
     $readmemh({folder, "meta.hex"}, meta_words);
     beat_count = int'(meta_words[0]);
     op_count = int'(meta_words[1]);
@@ -387,7 +402,14 @@
     response_count = int'(meta_words[3]);
     hold_beats = int'(meta_words[4]);
     loaded_case = name;
-    if (beat_count > MAX_BEATS || op_count > MAX_OPS || result_count > MAX_RESULTS || response_count > MAX_RESPONSES) begin
+    write_count = int'(meta_words[5]);
+    switch_count = int'(meta_words[6]);
+    if (op_count == 0) begin
+      report_error($sformatf("case %s has no operations or is missing from %s", name, case_folder));
+      finish_bench();
+    end
+    if (beat_count > MAX_BEATS || op_count > MAX_OPS || result_count > MAX_RESULTS || response_count > MAX_RESPONSES ||
+        write_count > MAX_WRITES || switch_count > MAX_SWITCHES) begin
       report_error($sformatf("case %s is larger than the bench arrays", name));
       finish_bench();
     end
@@ -400,6 +422,16 @@
       $readmemh({folder, "results.hex"}, result_words, 0, result_count - 1);
     if (response_count > 0)
       $readmemh({folder, "responses.hex"}, response_words, 0, response_count - 1);
+    if (write_count > 0)
+      $readmemh({folder, "writes.hex"}, write_words, 0, write_count - 1);
+    if (switch_count > 0)
+      $readmemh({folder, "switch.hex"}, switch_words, 0, 6 * switch_count - 1);
+    for (int i = 0; i < MAX_RESULTS; i++)
+      switch_slot[i] = -1;
+    for (int i = 0; i < switch_count; i++) begin
+      switch_slot[int'(switch_words[6 * i][63:48])] = i;
+      switch_seen[i] = 1'b0;
+    end
 
     result_ops = 0;
     response_ops = 0;
@@ -420,6 +452,10 @@
     result_count = 0;
     response_count = 0;
     hold_beats = 0;
+    write_count = 0;
+    switch_count = 0;
+    for (int i = 0; i < MAX_RESULTS; i++)
+      switch_slot[i] = -1;
     loaded_case = name;
   endtask
 
@@ -738,7 +774,12 @@
                                result_count, loaded_case));
       end else begin
         results_checked = results_checked + 1;
-        if (res_data !== result_words[results_seen])
+        // a run whose outcome depends on when a PROFILE write lands is judged once the write is done
+        if (switch_slot[results_seen] >= 0) begin
+          switch_data[switch_slot[results_seen]] = res_data;
+          switch_cycle[switch_slot[results_seen]] = cycle;
+          switch_seen[switch_slot[results_seen]] = 1'b1;
+        end else if (res_data !== result_words[results_seen])
           report_error($sformatf("result %0d of case %s: got %h, expected %h (lanes %b differ)", results_seen,
                                  loaded_case, res_data, result_words[results_seen],
                                  differing_lanes(res_data, result_words[results_seen])));
@@ -1440,7 +1481,7 @@
     logic [31:0] second_count;
     initial_reset();
     lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
-    lite_write(ADDRESS_PROFILE, 32'hFFFF_FFFF, 4'hF);
+    lite_write(ADDRESS_PROFILE, 32'hFFFF_FFFE, 4'hF);
     load_case("random_2");
     start_engine(1'b0);
     wait_results_fraction(1, 3);
@@ -1743,7 +1784,7 @@
     lite_write(ADDRESS_CONTROL, 32'h0, 4'h2);
     expect_register(ADDRESS_CONTROL, 32'h0, "after writing 0 with cfg_wstrb 2");
     lite_write(ADDRESS_PROFILE, 32'hFFFF_FFFF, 4'hF);
-    expect_register(ADDRESS_PROFILE, 32'h0, "after writing all ones");
+    expect_register(ADDRESS_PROFILE, 32'h1, "after writing all ones");
 
     // address and data apart, in both orders
     lite_write_apart(ADDRESS_CONTROL, 32'h1, 1'b1, 0);
@@ -1761,7 +1802,7 @@
       expect_register(unlisted[i], 32'h0, $sformatf("unlisted address 0x%03h after a write", unlisted[i]));
     end
     expect_register(ADDRESS_CONTROL, 32'h0, "after writes to unlisted addresses");
-    expect_register(ADDRESS_PROFILE, 32'h0, "after writes to unlisted addresses");
+    expect_register(ADDRESS_PROFILE, 32'h1, "after writes to unlisted addresses");
     expect_register(ADDRESS_BIN_COUNT, 32'h0, "after writes to unlisted addresses");
 
     // ring levels with no lane started
@@ -1838,6 +1879,339 @@
     lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
   endtask
 
+  // BYPASS ALIGNMENT RUN
+  localparam logic [7:0] LOOSE = 8'hFF;    // delay code of a write made while issue goes on
+
+  longint region_write_cycle [MAX_REGIONS];
+  longint region_response_cycle [MAX_REGIONS];
+  int     region_count;
+
+  // operations that may be issued before write w is made
+  function automatic int write_gate(input int w);
+    for (int v = w; v < write_count; v++) begin
+      if (write_words[v][55:40] == 16'hFFFF)
+        return int'(write_words[v][71:56]);
+      if (write_words[v][39:32] != LOOSE)
+        return int'(write_words[v][55:40]);
+    end
+    return op_count;
+  endfunction
+
+  task automatic wait_quiet(input int operations);
+    while (!(ops_sent == operations && results_seen == results_issued && responses_seen == responses_issued))
+      poll_cycle();
+    repeat (8) next_cycle();
+  endtask
+
+  // A run on an idle lane, accepted at edge E, loads at E + LOAD_DELAY, and the write of PROFILE is
+  // accepted at E + delay. The run is released in a cycle whose parity puts the write on an AXI4-Lite edge.
+  task automatic timed_write(input int anchor, input int delay, input logic [31:0] value);
+    longint release_cycle;
+    op_limit <= anchor;
+    wait_quiet(anchor);
+    if ((cycle + delay) % 2 != 0)
+      next_cycle();
+    release_cycle = cycle;
+    op_limit <= anchor + 1;
+    repeat (delay) next_cycle();
+    lite_write(ADDRESS_PROFILE, value, 4'hF);
+    if (ops_sent != anchor + 1 || last_accept_cycle != release_cycle + 2 ||
+        write_accept_cycle != release_cycle + 2 + delay)
+      report_error($sformatf("PROFILE write meant %0d cycles after operation %0d: operation accepted at cycle %0d, write at cycle %0d",
+                             delay, anchor, last_accept_cycle, write_accept_cycle));
+  endtask
+
+  // The writes of the case, each in the way its entry asks: with every earlier operation finished, timed
+  // against a run on an idle lane, or as soon as its anchor is accepted while issue goes on.
+  task automatic host_writes();
+    int          index;
+    int          anchor;
+    logic [7:0]  delay;
+    logic [31:0] value;
+    region_count = 0;
+    for (int w = 0; w < write_count; w++) begin
+      {index, anchor, delay, value} = {16'h0, write_words[w][71:56], 16'h0, write_words[w][55:40],
+                                       write_words[w][39:32], write_words[w][31:0]};
+      if (anchor == 32'hFFFF) begin
+        op_limit <= index;
+        wait_quiet(index);
+        lite_write(ADDRESS_PROFILE, value, 4'hF);
+      end else if (delay == LOOSE) begin
+        op_limit <= write_gate(w + 1);
+        while (ops_sent <= anchor)
+          poll_cycle();
+        lite_write(ADDRESS_PROFILE, value, 4'hF);
+        if (region_count < MAX_REGIONS) begin
+          region_write_cycle[region_count] = write_accept_cycle;
+          region_response_cycle[region_count] = cycle;
+          $display("ALIGN PROFILE %0d written at cycle %0d with %0d of %0d operations accepted", value,
+                   write_accept_cycle, ops_sent, op_count);
+        end
+        region_count = region_count + 1;
+      end else begin
+        timed_write(anchor, int'(delay), value);
+      end
+    end
+    op_limit <= op_count;
+  endtask
+
+  // Per lane, the runs that use the new value must be a suffix of the lane's runs around the write. A run
+  // whose result left before the write was accepted uses the old value, and one accepted after the write
+  // response the new one.
+  task automatic check_switches();
+    logic [4:0]  allowed [MAX_REGIONS][SLOTS];
+    logic [4:0]  matching;
+    logic [63:0] header;
+    int          region;
+    int          lane;
+    int          run;
+    int          depth;
+    int          result;
+    for (int r = 0; r < MAX_REGIONS; r++)
+      for (int l = 0; l < SLOTS; l++)
+        allowed[r][l] = 5'b11111;
+    if (switch_count > 0 && region_count == 0)
+      report_error($sformatf("case %s lists runs around a PROFILE write but made none", loaded_case));
+    for (int e = 0; e < switch_count; e++) begin
+      header = switch_words[6 * e][63:0];
+      result = int'(header[63:48]);
+      region = int'(header[47:40]);
+      lane = int'(header[39:36]);
+      run = int'(header[35:32]);
+      depth = int'(header[31:28]);
+      if (!switch_seen[e] || region >= region_count || region >= MAX_REGIONS) begin
+        report_error($sformatf("result %0d of case %s around PROFILE write %0d was not judged", result, loaded_case, region));
+        continue;
+      end
+      matching = 5'b0;
+      for (int j = 0; j <= depth; j++)
+        matching[j] = switch_data[e] === switch_words[6 * e + 1 + j];
+      if (switch_cycle[e] < region_write_cycle[region])
+        for (int j = 0; j <= run; j++)
+          matching[j] = 1'b0;
+      if (result_accept_cycle[result] > region_response_cycle[region])
+        for (int j = run + 1; j < 5; j++)
+          matching[j] = 1'b0;
+      allowed[region][lane] = allowed[region][lane] & matching;
+      if (allowed[region][lane] == 5'b0)
+        report_error($sformatf("PROFILE write %0d: lane %0d run %0d (result %0d, %h) leaves no single switch point; accepted at cycle %0d, left at cycle %0d, write at cycle %0d, response at cycle %0d",
+                               region, lane, run, result, switch_data[e][16*lane +: 16], result_accept_cycle[result],
+                               switch_cycle[e], region_write_cycle[region], region_response_cycle[region]));
+    end
+    for (int r = 0; r < region_count && r < MAX_REGIONS; r++)
+      for (int l = 0; l < LANES; l++)
+        $display("ALIGN PROFILE write %0d: lane %0d switch points %b", r, l, allowed[r][l]);
+  endtask
+
+  task automatic align_case(input string name, input int shape);
+    initial_reset();
+    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
+    load_case(name);
+    gaps_pct = (shape == 2) ? 30 : 0;
+    backpressure_pct = (shape == 2) ? 40 : 0;
+    result_sink_mode = (shape == 2) ? SINK_RANDOM : SINK_READY;
+    response_sink_mode = result_sink_mode;
+    issue_spacing = (shape == 1) ? LATENCY_SPACING : 0;
+    issue_wait_idle = shape == 1;
+    op_limit = write_gate(0);
+    $display("ALIGN case %s, %s", name, (shape == 0) ? "back to back" : (shape == 1) ? "idle between operations" :
+             "gaps and backpressure");
+    start_engine(1'b0);
+    host_writes();
+    wait_engine_done();
+    check_switches();
+    check_bin_count({"after case ", name});
+    issue_spacing = 0;
+    issue_wait_idle = 1'b0;
+    result_sink_mode = SINK_READY;
+    response_sink_mode = SINK_READY;
+  endtask
+
+  // One short case after every reset. Its runs give other results under the other value of PROFILE[0].
+  task automatic align_after_reset(input logic value, input string when);
+    expect_register(ADDRESS_ID, ID_VALUE, when);
+    expect_register(ADDRESS_PROFILE, {31'h0, value}, when);
+    load_case(value ? "align_reset_on" : "align_reset_off");
+    start_engine(1'b0);
+    wait_engine_done();
+  endtask
+
+  // A lite reset that cuts a write off may take its response with it.
+  task automatic lite_write_cut(input logic [11:0] address, input logic [31:0] data);
+    int waited;
+    lite_align();
+    cfg_awvalid <= 1'b1;
+    cfg_awaddr <= address;
+    cfg_wvalid <= 1'b1;
+    cfg_wdata <= data;
+    cfg_wstrb <= 4'hF;
+    cfg_bready <= 1'b1;
+    waited = 0;
+    do begin
+      @(posedge lite_clk);
+      waited = waited + 1;
+      if (waited > LITE_TIMEOUT) begin
+        report_error($sformatf("write of %s not accepted around an AXI4-Lite reset", register_name(address)));
+        finish_bench();
+      end
+    end while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1));
+    cfg_awvalid <= 1'b0;
+    cfg_wvalid <= 1'b0;
+    write_accept_cycle = cycle;
+    do begin
+      @(posedge lite_clk);
+      waited = waited + 1;
+    end while (cfg_bvalid !== 1'b1 && lite_rst_n === 1'b1 && waited <= LITE_TIMEOUT);
+    cfg_bready <= 1'b0;
+    #(period_ns / 4.0);
+  endtask
+
+  task automatic run_bypass_align();
+    longint reset_low;
+    longint reset_high;
+    longint run_accept;
+    logic   value;
+    logic   kept;
+    int     run_index;
+    initial_reset();
+
+    // registers
+    expect_register(ADDRESS_ID, ID_VALUE, "after reset");
+    expect_register(ADDRESS_PROFILE, 32'h0, "after reset");
+    lite_write(ADDRESS_PROFILE, 32'h1, 4'h0);
+    expect_register(ADDRESS_PROFILE, 32'h1, "after writing 1 with cfg_wstrb 0");
+    lite_write(ADDRESS_PROFILE, 32'hFFFF_FFFE, 4'hF);
+    expect_register(ADDRESS_PROFILE, 32'h0, "after writing FFFFFFFE");
+    lite_write(ADDRESS_PROFILE, 32'h8000_0001, 4'hF);
+    expect_register(ADDRESS_PROFILE, 32'h1, "after writing 80000001");
+    expect_register(ADDRESS_CONTROL, 32'h0, "after writes of PROFILE");
+
+    // core reset alone with PROFILE set: PROFILE reads 0 and the next BYP_RUN is not aligned
+    core_reset(8);
+    align_after_reset(1'b0, "after a core reset alone with PROFILE 1");
+
+    // alignment, run starts and parallel path, three ways of issue
+    for (int shape = 0; shape < 3; shape++)
+      align_case("align_ops", shape);
+
+    // PROFILE written during decoding
+    align_case("align_switch", 0);
+
+    // core reset in each cycle of a PROFILE write, for both values. The reset clears a write accepted before
+    // it, and a write held off by the reset is accepted after it and keeps its value.
+    rst_n <= 1'b1;
+    for (int offset = -4; offset <= 7; offset++) begin
+      for (int bit_value = 0; bit_value < 2; bit_value++) begin
+        value = 1'(bit_value);
+        lite_write(ADDRESS_PROFILE, {31'h0, !value}, 4'hF);
+        lite_align();
+        // an odd lead starts the reset between AXI4-Lite edges, one cycle before the write is offered
+        if (offset < 0 && offset % 2 != 0)
+          next_cycle();
+        fork
+          begin
+            if (offset < 0)
+              repeat (-offset) next_cycle();
+            lite_write(ADDRESS_PROFILE, {31'h0, value}, 4'hF);
+          end
+          begin
+            if (offset > 0)
+              repeat (offset) next_cycle();
+            core_reset(8);
+          end
+        join
+        kept = write_accept_cycle > core_release_cycle;
+        $display("ALIGN core reset sampled low up to cycle %0d, PROFILE write of %0d accepted at cycle %0d", core_release_cycle,
+                 value, write_accept_cycle);
+        align_after_reset(value & kept, $sformatf("PROFILE %0d written with a core reset at offset %0d, %s", value, offset,
+                                                  kept ? "accepted after it" : "accepted before it"));
+      end
+    end
+
+    // AXI4-Lite reset in each cycle of a write of 1, which survives only when accepted after the reset. The
+    // core reset that prepares the lanes comes first, since it would clear PROFILE as well.
+    for (int offset = -4; offset <= 7; offset++) begin
+      core_reset(8);
+      repeat (8) next_cycle();
+      lite_align();
+      fork
+        begin
+          if (offset < 0)
+            repeat (-offset) next_cycle();
+          lite_write_cut(ADDRESS_PROFILE, 32'h1);
+        end
+        begin
+          if (offset > 0)
+            repeat (offset) next_cycle();
+          lite_align();
+          reset_low = cycle + 2;
+          lite_rst_n <= 1'b0;
+          repeat (4) next_lite_cycle();
+          lite_rst_n <= 1'b1;
+          reset_high = cycle + 2;
+        end
+      join
+      value = write_accept_cycle >= reset_high;
+      $display("ALIGN AXI4-Lite reset sampled low from cycle %0d to %0d, PROFILE write of 1 accepted at cycle %0d",
+               reset_low, reset_high - 2, write_accept_cycle);
+      align_after_reset(value, $sformatf("after an AXI4-Lite reset at offset %0d of a PROFILE write", offset));
+    end
+
+    // core reset while an aligned run loads and decodes, behind a context-coded run: the run is dropped and
+    // the case afterwards decodes with PROFILE[0] clear
+    load_case("align_reset_on");
+    run_index = 0;
+    while (run_index < op_count && op_words[run_index][63:60] != OP_BYP_RUN)
+      run_index = run_index + 1;
+    if (run_index == 0 || run_index >= op_count) begin
+      report_error("case align_reset_on holds no BYP_RUN behind another operation");
+      finish_bench();
+    end
+    for (int offset = 0; offset <= 20; offset++) begin
+      core_reset(8);
+      repeat (8) next_cycle();
+      lite_write(ADDRESS_PROFILE, 32'h1, 4'hF);
+      load_case("align_reset_on");
+      op_limit = run_index - 1;
+      start_engine(1'b0);
+      wait_quiet(run_index - 1);
+      op_limit <= run_index + 1;
+      while (ops_sent < run_index - 1 + 1)
+        poll_cycle();
+      run_accept = last_accept_cycle;
+      while (cycle < run_accept + offset)
+        next_cycle();
+      rst_n <= 1'b0;
+      next_cycle();
+      engine_on <= 1'b0;
+      repeat (7) next_cycle();
+      rst_n <= 1'b1;
+      op_limit = MAX_OPS;
+      align_after_reset(1'b0, $sformatf("after a core reset %0d cycles into an aligned run", offset));
+    end
+
+    // AXI4-Lite reset after an aligned run has loaded: the run stays aligned, later ones are not
+    core_reset(8);
+    repeat (8) next_cycle();
+    lite_write(ADDRESS_PROFILE, 32'h1, 4'hF);
+    load_case("align_reset_on");
+    op_limit = run_index;
+    start_engine(1'b0);
+    wait_quiet(run_index);
+    if (cycle % 2 != 0)
+      next_cycle();
+    run_accept = cycle + 2;
+    op_limit <= run_index + 1;
+    repeat (LOAD_DELAY + 1) next_cycle();
+    if (last_accept_cycle != run_accept)
+      report_error($sformatf("aligned run accepted at cycle %0d, expected %0d", last_accept_cycle, run_accept));
+    lite_reset(4);
+    op_limit <= op_count;
+    wait_engine_done();
+    expect_register(ADDRESS_PROFILE, 32'h0, "after an AXI4-Lite reset during an aligned run");
+    expect_register(ADDRESS_ID, ID_VALUE, "after an AXI4-Lite reset during an aligned run");
+  endtask
+
   // BENCH STATE
   // Every test starts from idle ports and a cleared bench, the second test of a run as well.
   task automatic clear_bench();
@@ -1924,7 +2298,7 @@
     issue_random = xorshift(stream_random ^ 32'h5A5A_0F0F);
     result_random = xorshift(issue_random ^ 32'h3C3C_F0F0);
     response_random = xorshift(result_random ^ 32'h0123_4567);
-    cycle_limit = cycle + ((test_name == "reset_min") ? 200000 : 100000);
+    cycle_limit = cycle + ((test_name == "reset_min" || test_name == "bypass_align") ? 200000 : 100000);
 
     if (test_name == "reset_core" && gaps_pct == 0)
       gaps_pct = 30;
@@ -1967,6 +2341,8 @@
       run_reset_min(seed);
     end else if (test_name == "regs") begin
       run_registers();
+    end else if (test_name == "bypass_align") begin
+      run_bypass_align();
     end else begin
       report_error($sformatf("unknown test %s", test_name));
     end
@@ -1995,6 +2371,8 @@
       test_name = "ops";
     if (!$value$plusargs("case=%s", case_name))
       case_name = "";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases/";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("gaps=%d", gaps_pct))
