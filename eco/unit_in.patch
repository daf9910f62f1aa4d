--- a/tests/unit/in/tb_in.sv
+++ b/tests/unit/in/tb_in.sv
@@ -51,6 +51,7 @@
   logic                     seq_accept = 1'b0;
   logic                     seq_late = 1'b0;
   logic                     seq_clear = 1'b0;
+  logic                     seq_switch = 1'b0;
   logic                     ev_overrun_sel = 1'b0;
   logic                     ev_overrun_cmb = 1'b0;
   logic                     ev_dropped_sel = 1'b0;
@@ -94,6 +95,7 @@
     .seq_accept     (seq_accept),
     .seq_late       (seq_late),
     .seq_clear      (seq_clear),
+    .seq_switch     (seq_switch),
     .ev_overrun_sel (ev_overrun_sel),
     .ev_overrun_cmb (ev_overrun_cmb),
     .ev_dropped_sel (ev_dropped_sel),
@@ -378,8 +380,32 @@
     model_advance();
   endtask
 
+  // The switch pulse is high for the first cycle of the late window. A table with a carrier and
+  // no commit must set the overrun flag register at the edge that ends that cycle.
+  int uncommitted_seen = 0;
+
   task automatic switch_point();
-    seq_set(1'b1, int'(seq_subframe), 1'b0, 1'b1);
+    bit due;
+    bit was_set;
+    due = !m_committed;
+    if (due) begin
+      due = 1'b0;
+      for (int c = 0; c < CARRIERS; c++) due |= m_car_valid[c];
+    end
+    @(negedge clk);
+    seq_valid  = 1'b1;
+    seq_accept = 1'b0;
+    seq_late   = 1'b1;
+    seq_switch = 1'b1;
+    was_set    = dut.flags_q[FLAG_OVERRUN];
+    @(negedge clk);
+    seq_switch = 1'b0;
+    if (due) begin
+      uncommitted_seen++;
+      m_flags[FLAG_OVERRUN] = 1'b1;
+      if (!was_set && dut.flags_q[FLAG_OVERRUN] !== 1'b1) fail("switch point without the commit: overrun not registered");
+    end
+    model_advance();
   endtask
 
   task automatic tti_start();
@@ -533,6 +559,7 @@
   // STIMULUS
   logic [63:0] pkt [$];
   int          user_first [CARRIERS];
+  bit          left_open = 1'b0;    // the last reset pass left its table without a commit
 
   logic [63:0] carrier_words [$];
 
@@ -851,10 +878,50 @@
       make_carrier(int'(m_subframe), gap / 8000 % CARRIERS);
       send(carrier_words);
       send_legal_user(int'(m_subframe), gap / 8000 % CARRIERS, 1);
-      expect_flags($sformatf("parsing after a second reset at %0d ns", gap / 1000), 4'b0000);
+      // a fabric-side pass reaches the switch point of the pass before, whose table has no commit
+      expect_flags($sformatf("parsing after a second reset at %0d ns", gap / 1000), (!main_side && left_open) ? 4'b0001 : 4'b0000);
+      left_open = 1'b1;
+    end
+
+    // TTI WITHOUT ITS COMMIT
+    // The last pass left a carrier and a user without their commit.
+    switch_point();
+    expect_flags("switch point without the commit", 4'b0001);
+    clear_flags();
+    tti_start();
+    table_clear();
+
+    // carriers alone
+    for (int c = 1; c < CARRIERS; c += 2) begin
+      make_carrier(int'(m_subframe), c);
+      send(carrier_words);
     end
+    expect_flags("carriers alone", 4'b0000);
+    switch_point();
+    expect_flags("switch point of carriers alone", 4'b0001);
+    clear_flags();
+    tti_start();
+    table_clear();
+
+    // every descriptor refused
+    send_one("carrier of length 2 alone", '{header(1, 2, int'(m_subframe), 0, 0, 0, 0, 5), random_word(), random_word()}, 4'b0010);
+    send_one("user without its carrier", '{header(2, 1, int'(m_subframe), 0, 0, 0, 0, 0), user_word(100, 100, 100, 0, 1, 0)}, 4'b0010);
+    switch_point();
+    expect_flags("switch point with every descriptor refused", 4'b0000);
+    tti_start();
+    table_clear();
+
+    // an empty table, then a commit alone
+    switch_point();
+    expect_flags("switch point of an empty table", 4'b0000);
+    tti_start();
+    table_clear();
+    send('{header(3, 0, int'(m_subframe), 0, 0, 0, 0, 0)});
+    expect_flags("commit alone", 4'b0000);
+    switch_point();
+    expect_flags("switch point of a commit alone", 4'b0000);
 
-    $display("%0d raw words, %0d commits checked", raw_seen, commit_seen);
+    $display("%0d raw words, %0d commits, %0d switch points without their commit checked", raw_seen, commit_seen, uncommitted_seen);
     if (errors == 0) $display("UNIT PASS");
     else             $display("UNIT FAIL (%0d errors)", errors);
     $finish;
