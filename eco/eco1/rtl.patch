diff -ruN orig/rtl/bsp_lane.sv edit/rtl/bsp_lane.sv
--- orig/rtl/bsp_lane.sv	2026-12-23 15:29:08.444897238 +0000
+++ edit/rtl/bsp_lane.sv	2026-12-23 15:29:08.465048197 +0000
@@ -3,6 +3,7 @@
     input  logic         clk,
     input  logic         core_rst_n,
     input  logic         scan_en,
+    input  logic         bypass_align,      // PROFILE[0], from the AXI4-Lite domain
     input  logic         bc_valid,
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [63:0]  bc_op,             // mask bits and operands 51:40 are not used here
@@ -88,7 +89,7 @@
     logic [3:0]  x_code;
     logic [3:0]  x_count;          // bins left after the current one
     logic [2:0]  x_entry;
-    logic        x_step;
+    logic        x_step;           // in a BYP_RUN: the range is kept
     logic        x_phase;          // stage B, pending align, or substream open
     logic        x_codec;
     logic [15:0] x_result;
@@ -237,6 +238,39 @@
     assign last_bin      = x_terminate | (x_count == 4'd0);
     assign x_finish      = (bin_finish & last_bin) | (bypass_go & (x_count < 4'd4)) | raw_go | init_go;
 
+    // SEQUENCER NEXT STATE
+    logic       busy_next;
+    logic [3:0] code_next;
+    logic       step_next;
+
+    always_comb begin
+        busy_next = x_busy;
+        code_next = x_code;
+        if (!core_rst_n) begin
+            busy_next = 1'b0;
+            code_next = 4'h0;
+        end else if (start_go) begin
+            busy_next = 1'b1;
+            code_next = head_code;
+        end else if (x_finish) begin
+            busy_next = 1'b0;
+        end
+    end
+
+    assign step_next = start_go ? head[7] : x_step;
+
+    // BYPASS ALIGNMENT
+    // In a BYP_RUN x_step holds bit 7 of the operation, set again at every edge of the run while PROFILE[0] is
+    // clear. A later write of PROFILE can then only end the force, once the range is already 256, so no run
+    // is half aligned. The force acts on the edge that loads the run and on each edge of it.
+    logic bypass_next;
+    logic step_kept;
+    logic range_align;
+
+    assign bypass_next = code_next == OP_BYP_RUN;
+    assign step_kept   = step_next | (bypass_next & ~bypass_align);
+    assign range_align = busy_next & bypass_next & ~step_kept;
+
     // DECODER
     logic        bin_value;
     logic        bin_lps;
@@ -252,6 +286,7 @@
         .bin_finish     (bin_finish),
         .bypass_go      (bypass_go),
         .bypass_bins    (bypass_bins),
+        .range_align    (range_align),
         .raw_go         (raw_go),
         .raw_bits       ({1'b0, x_count} + 5'd1),
         .align_go       (align_go),
@@ -330,20 +365,16 @@
 
     // SEQUENCER
     always_ff @(posedge lane_clk) begin
+        x_busy <= busy_next;
+        x_code <= code_next;
         if (!core_rst_n) begin
-            x_busy  <= 1'b0;
-            x_code  <= 4'h0;
             x_phase <= 1'b0;
             codec   <= 1'b0;
             stopped <= 1'b0;
         end else begin
             if (start_go) begin
-                x_busy  <= 1'b1;
-                x_code  <= head_code;
                 x_phase <= (head_code == OP_RAW) & head[4];
-            end else if (x_finish) begin
-                x_busy <= 1'b0;
-            end else if (bin_start | bin_finish | align_go | restart) begin
+            end else if (~x_finish & (bin_start | bin_finish | align_go | restart)) begin
                 x_phase <= ~x_phase;
             end
             if (restart) begin
@@ -358,10 +389,10 @@
     end
 
     always_ff @(posedge lane_clk) begin
+        x_step <= step_kept;
         if (start_go) begin
             x_count  <= head[3:0];
             x_entry  <= head[6:4];
-            x_step   <= head[7];
             x_codec  <= head[0];
             x_result <= 16'd0;
         end else begin
diff -ruN orig/rtl/bsp_lane_decoder.sv edit/rtl/bsp_lane_decoder.sv
--- orig/rtl/bsp_lane_decoder.sv	2026-12-23 15:29:08.445010550 +0000
+++ edit/rtl/bsp_lane_decoder.sv	2026-12-23 15:29:08.465455459 +0000
@@ -8,6 +8,7 @@
     input  logic        bin_finish,       // stage B
     input  logic        bypass_go,
     input  logic [2:0]  bypass_bins,      // 1 to 4
+    input  logic        range_align,      // range to 256, on the edge that loads a BYP_RUN and each edge of it
     input  logic        raw_go,
     input  logic [4:0]  raw_bits,         // 1 to 16
     input  logic        align_go,
@@ -270,18 +271,26 @@
     end
 
     // RANGE AND OFFSET
+    // The force is a separate assignment after the update chain, because the offset must still take the
+    // update of the last bin or of the initialization that ends in the same cycle.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             range_q  <= 9'd510;
             offset_q <= 9'd0;
-        end else if (init_go) begin
-            range_q  <= 9'd510;
-            offset_q <= ahead[15:7];
-        end else if (bin_finish) begin
-            range_q  <= range_renorm;
-            offset_q <= offset_renorm;
-        end else if (bypass_go) begin
-            offset_q <= bypass_offset;
+        end else begin
+            if (init_go) begin
+                range_q  <= 9'd510;
+                offset_q <= ahead[15:7];
+            end else if (bin_finish) begin
+                range_q  <= range_renorm;
+                offset_q <= offset_renorm;
+            end else if (bypass_go) begin
+                offset_q <= bypass_offset;
+            end
+
+            if (range_align) begin
+                range_q <= 9'd256;
+            end
         end
     end
 
diff -ruN orig/rtl/bsp_regs.sv edit/rtl/bsp_regs.sv
--- orig/rtl/bsp_regs.sv	2026-12-23 15:29:08.445313988 +0000
+++ edit/rtl/bsp_regs.sv	2026-12-23 17:26:50.750264219 +0000
@@ -33,14 +33,16 @@
     input  logic [LANES-1:0]      lane_ctx_bin,
     input  logic                  issue_stalled,
     input  logic [LANES-1:0][6:0] ring_wr_ptr,
-    input  logic [LANES-1:0][6:0] ring_rd_ptr
+    input  logic [LANES-1:0][6:0] ring_rd_ptr,
+    output logic                  bypass_align
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4253_5001;
+    localparam logic [31:0] BLOCK_ID = 32'h4253_5002;
 
     // Word addresses
     localparam logic [9:0] ADDR_ID            = 10'h000;
     localparam logic [9:0] ADDR_CONTROL       = 10'h001;
+    localparam logic [9:0] ADDR_PROFILE       = 10'h002;
     localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h003;
     localparam logic [9:0] ADDR_STATUS        = 10'h004;
     localparam logic [9:0] ADDR_BIN_COUNT     = 10'h005;
@@ -48,6 +50,7 @@
     localparam logic [6:0] ADDR_RING_LEVEL    = 7'h01;     // 0x020 to 0x03C
 
     logic        control_q;
+    logic        profile_q;
     logic        clear_pulse_q;
     logic [16:0] status_q;
     logic [31:0] bin_count_q;
@@ -129,6 +132,24 @@
         end
     end
 
+    // A core reset clears PROFILE as well, so that the lanes leave a core reset alone with the base decoding
+    // and not with a start-up value. lite_open keeps the handshakes closed during the reset, so no write meets
+    // it. A write must also take a channel at its edge, as every real write does, because only lite_rst_n
+    // clears the held-channel flags and their start-up state must not write PROFILE.
+    logic profile_write;
+
+    assign profile_write = write_fire && (aw_take || w_take) && (write_addr == ADDR_PROFILE);
+
+    always_ff @(posedge lite_clk) begin
+        if (!lite_rst_n || !core_rst_n) begin
+            profile_q <= 1'b0;
+        end else if (profile_write) begin
+            profile_q <= write_bit;
+        end
+    end
+
+    assign bypass_align = profile_q;
+
     assign cfg_awready = awready_q;
     assign cfg_wready  = wready_q;
     assign cfg_bvalid  = bvalid_q;
@@ -155,6 +176,7 @@
         case (cfg_araddr[11:2])
             ADDR_ID:          read_value = BLOCK_ID;
             ADDR_CONTROL:     read_value = {31'h0, control_q};
+            ADDR_PROFILE:     read_value = {31'h0, profile_q};
             ADDR_STATUS:      read_value = {15'h0, status_q};
             ADDR_BIN_COUNT:   read_value = bin_count_q;
             ADDR_CYCLE_COUNT: read_value = cycle_count_q;
diff -ruN orig/rtl/jilin_bsp.sv edit/rtl/jilin_bsp.sv
--- orig/rtl/jilin_bsp.sv	2026-12-23 15:29:08.445588733 +0000
+++ edit/rtl/jilin_bsp.sv	2026-12-23 15:29:08.465909999 +0000
@@ -121,6 +121,7 @@
     logic [7:0]             ord_mask;
     logic                   ord_ready;
     logic                   issue_stalled;
+    logic                   bypass_align;
 
     logic                   wr_valid;
     logic                   wr_bank;
@@ -139,6 +140,7 @@
             .clk              (clk),
             .core_rst_n       (core_rst_n),
             .scan_en          (scan_en),
+            .bypass_align     (bypass_align),
             .bc_valid         (bc_valid),
             .bc_op            (bc_op),
             .lane_select      (bc_op[52 + L]),
@@ -299,7 +301,8 @@
         .lane_ctx_bin       (lane_ctx_bin),
         .issue_stalled      (issue_stalled),
         .ring_wr_ptr        (ring_wr_ptr),
-        .ring_rd_ptr        (ring_rd_ptr)
+        .ring_rd_ptr        (ring_rd_ptr),
+        .bypass_align       (bypass_align)
     );
 
 endmodule
