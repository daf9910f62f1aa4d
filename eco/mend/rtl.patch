--- a/rtl/hstx_in.sv
+++ b/rtl/hstx_in.sv
@@ -75,6 +75,7 @@
 
   // RESET HANDSHAKE
   logic fab_hold;
+  logic fab_flush;
   logic fab_cut;
   logic clk_hold;
 
@@ -85,6 +86,7 @@
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .fab_hold  (fab_hold),
+    .fab_flush (fab_flush),
     .fab_cut   (fab_cut),
     .clk_hold  (clk_hold)
   );
@@ -136,7 +138,7 @@
     .unit_clk          (unit_clk),
     .fab_clock_request (fifo_fab_request),
     .clock_request     (fifo_request),
-    .wr_flush          (fab_hold),
+    .wr_flush          (fab_flush),
     .wr_en             (wr_en),
     .wr_data           (wr_data),
     .wr_full           (wr_full),
--- a/rtl/hstx_in_fifo.sv
+++ b/rtl/hstx_in_fifo.sv
@@ -11,7 +11,7 @@
   output logic        clock_request,
 
   // write side, fab_clk
-  input  logic        wr_flush,    // write pointer back to zero
+  input  logic        wr_flush,    // write pointer back to zero, only while the read side is held
   input  logic        wr_en,
   input  logic [64:0] wr_data,
   output logic        wr_full,
@@ -36,6 +36,8 @@
   logic [64:0] mem [DEPTH];
 
   // WRITE POINTER
+  // The pointer and the entries have no reset: fab_rst_n must not change what the clk side may
+  // still be reading. The reset handshake flushes the pointer once the read side is held.
   logic wr_ptr_en;
   logic wr_ptr_gclk;
 
@@ -49,11 +51,8 @@
     .gclk        (wr_ptr_gclk)
   );
 
-  always_ff @(posedge wr_ptr_gclk or negedge fab_rst_n) begin
-    if (!fab_rst_n) begin
-      wr_bin_q  <= '0;
-      wr_gray_q <= '0;
-    end else if (wr_flush) begin
+  always_ff @(posedge wr_ptr_gclk) begin
+    if (wr_flush) begin
       wr_bin_q  <= '0;
       wr_gray_q <= '0;
     end else if (wr_en) begin
@@ -81,9 +80,8 @@
       .gclk        (entry_gclk)
     );
 
-    always_ff @(posedge entry_gclk or negedge fab_rst_n) begin
-      if (!fab_rst_n) entry_q <= '0;
-      else            entry_q <= wr_data;
+    always_ff @(posedge entry_gclk) begin
+      entry_q <= wr_data;
     end
 
     assign mem[i] = entry_q;
--- a/rtl/hstx_in_reset.sv
+++ b/rtl/hstx_in_reset.sv
@@ -5,12 +5,14 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_en,
-  output logic fab_hold,     // write pointer at zero, fab_ready low
+  output logic fab_hold,     // fab_ready low
+  output logic fab_flush,    // write pointer back to zero, while the main side holds its read side
   output logic fab_cut,      // the main side asked: drop the rest of the packet in progress
   output logic clk_hold      // read pointer at zero, parser back to a header
 );
 
   logic fab_req_q;           // fabric side's own request
+  logic fab_ack_q;           // clk_ack_seen a cycle later
   logic clk_req_seen;        // main side's request on fab_clk, which is also the fabric side's acknowledge
   logic clk_ack_seen;        // main side's acknowledge of fab_req_q, on fab_clk
   logic clk_req_q;           // main side's own request
@@ -21,7 +23,7 @@
 
   // FABRIC SIDE
   // A side in reset reads the other side's request as high. The acknowledge it then gives is true,
-  // because its own pointer is held at zero.
+  // because it writes nothing while it is in reset and its pointer is flushed before it writes again.
   hstx_sync #(.RESET_VALUE(1'b1)) u_clk_req (
     .clk   (fab_clk),
     .rst_n (fab_rst_n),
@@ -47,13 +49,24 @@
     .gclk        (fab_request_gclk)
   );
 
+  // The write pointer is flushed from the first cycle in which the main side's acknowledge is seen,
+  // and the request falls a cycle later, so that the pointer has settled at zero one fab_clk cycle
+  // before the main side's synchronizer can see the request fall and release its read side.
   always_ff @(posedge fab_request_gclk or negedge fab_rst_n) begin
-    if (!fab_rst_n)        fab_req_q <= 1'b1;
-    else if (clk_ack_seen) fab_req_q <= 1'b0;
+    if (!fab_rst_n) begin
+      fab_req_q <= 1'b1;
+      fab_ack_q <= 1'b0;
+    end else begin
+      fab_ack_q <= 1'b1;
+      if (fab_ack_q) fab_req_q <= 1'b0;
+    end
   end
 
-  assign fab_hold = fab_req_q | clk_req_seen;
-  assign fab_cut  = clk_req_seen;
+  // While fab_req_q is high the main side reads on until it sees the request, so the pointer waits
+  // for its acknowledge; a main-side request alone finds the main side in reset or holding.
+  assign fab_hold  = fab_req_q | clk_req_seen;
+  assign fab_flush = fab_req_q ? clk_ack_seen : clk_req_seen;
+  assign fab_cut   = clk_req_seen;
 
   // MAIN SIDE
   hstx_sync #(.RESET_VALUE(1'b1)) u_fab_req (
--- a/rtl/hstx_sel.sv
+++ b/rtl/hstx_sel.sv
@@ -351,21 +351,28 @@
   assign word_ok   = (raw_stream != 2'd3) & (raw_word == expect_word[raw_stream]) & ~done[raw_stream];
   assign in_order  = open_q & cur_valid & (raw_block == cur_block);
 
-  // A later block waits at the head until the current one is complete at the input.
+  // The next block's first burst waits at the head while no block is selected yet, and
+  // while the current block is complete at the input; any other block's burst is dropped.
   // Once the last block's input is complete, any burst waits until the build closes,
   // so that the end of a build shows at the ports as the moment that burst is dropped.
-  // done rises only when the last words have left the pipeline, so while the last
-  // block is selected a burst that it cannot take also waits for the pipeline to empty.
+  // done rises only when the last words have left the pipeline, so a burst that would
+  // wait once the current block is complete also waits for the pipeline to empty.
   logic last_cur;
   logic all_in;
   logic settle;
+  logic next_raw;
+  logic next_wait;
 
   assign last_cur   = cur_valid & ~have_next;
   assign all_in     = last_cur & (&done);
   assign settle     = last_cur & ~pipe_empty;
+  // before the first switch the next block is the first described one, known from the
+  // cycle after the commit
+  assign next_raw   = start_q ? (first_found & (raw_block == first_block))
+                              : (have_next & (raw_block == next_block));
+  assign next_wait  = next_raw & (~cur_valid | (&done) | ~pipe_empty);
   assign first_take = in_order & word_ok;
-  assign first_hold = ~first_take & open_q
-                    & ((nt_user_valid[raw_block] & (~cur_valid | (raw_block > cur_block))) | all_in | settle);
+  assign first_hold = ~first_take & open_q & (next_wait | all_in | settle);
   assign next_take  = (burst == TAKE) & in_order & word_ok;
 
   assign raw_ready  = raw_first ? (first_take ? ~ib_valid : ~first_hold)
--- a/rtl/hstx_sel_pack.sv
+++ b/rtl/hstx_sel_pack.sv
@@ -200,7 +200,8 @@
         done_q <= done_q | fin;
         fill_q <= next_fill;
         pack_q <= next_pack;
-        pend_q <= next_pend;
+        // a take after the stream's last selected bit carries none, and keeps a pending last word
+        pend_q <= next_pend | pend_q;
       end
     end
 
