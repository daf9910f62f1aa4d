--- a/tests/unit/in/tb_in.sv
+++ b/tests/unit/in/tb_in.sv
@@ -334,6 +334,8 @@
   int  ready_pct = 75;
   bit  raw_hold = 1'b0;
   int  raw_seen = 0;
+  bit  raw_capture = 1'b0;          // raw words go to capture_q and are judged by the test
+  logic [80:0] capture_q [$];
   int  commit_seen = 0;
   logic        raw_stall_q = 1'b0;
   logic [80:0] raw_stall_word;
@@ -344,7 +346,9 @@
     if (rst_n && raw_stall_q && (!raw_valid || got != raw_stall_word)) fail("raw word changed while it waited");
     if (raw_valid && raw_ready) begin
       raw_seen++;
-      if (expect_q.size() == 0) begin
+      if (raw_capture) begin
+        capture_q.push_back(got);
+      end else if (expect_q.size() == 0) begin
         fail($sformatf("unexpected raw word %h", got));
       end else begin
         logic [80:0] want;
@@ -610,6 +614,83 @@
     send_pad(255);
   endtask
 
+  // fab_rst_n AFTER A PACKET'S LAST WORD
+  // The sender stops after the packet, and the fabric side's reset falls 'delay' ps after the fab_clk
+  // edge that writes the packet's last word into the FIFO, while the main side may still be reading it.
+  int cut_whole = 0;                // descriptors that arrived whole
+  int cut_lost  = 0;                // and that did not arrive
+  int cut_burst_words = 0;          // words of cut bursts that arrived
+  int cut_burst_sent  = 0;
+
+  task automatic cut_after_write(input logic [63:0] words [$], input int delay, input string where);
+    int written;
+    written = 0;
+    send_unmodelled(words);
+    while (written < words.size()) begin
+      @(posedge fab_clk);
+      if (dut.wr_en) written++;
+    end
+    #(delay);
+    pulse_resets(1'b0, 1'b1, 0, FAB_RST_MIN, where);
+    drain();
+  endtask
+
+  // A descriptor arrives whole or not at all, a burst brings a run of its first words, and no word of
+  // either is read as zero. What arrived whole is written into the model, so the table is then judged.
+  task automatic cut_round(input int delay);
+    int          sf;
+    int          c;
+    string       where;
+    logic [63:0] user [$];
+    logic [63:0] burst [$];
+    sf    = int'(m_subframe);
+    c     = (delay / 2000) % CARRIERS;
+    where = $sformatf("fab_rst_n %0d ns after the last word of a", delay / 1000);
+
+    make_carrier(sf, c);
+    cut_after_write(carrier_words, delay, {where, " carrier descriptor"});
+    if (nt_car_valid[c]) begin
+      cut_whole++;
+      m_car_valid[c] = 1'b1;
+      m_code[c]      = carrier_words[0][12:0];
+      for (int i = 0; i < 3; i++) m_gain[3*c + i] = carrier_words[1 + i][59:0];
+    end else begin
+      cut_lost++;
+      send(carrier_words);
+    end
+    expect_flags({where, " carrier descriptor"}, 4'b0000);
+
+    user.push_back(header(2, 1, sf, c, 0, 0, 0, 0));
+    user.push_back(user_word(1000 + delay / 100, 2000, 3000, 0, 5, 1));
+    cut_after_write(user, delay, {where, " user descriptor"});
+    if (nt_user_valid[4*c]) begin
+      cut_whole++;
+      m_user_valid[4*c] = 1'b1;
+      m_user[4*c]       = user[1][60:0];
+    end else begin
+      cut_lost++;
+    end
+    expect_flags({where, " user descriptor"}, 4'b0000);
+
+    send('{header(3, 0, sf, 0, 0, 0, 0, 0)});
+    expect_flags($sformatf("commit after the cuts at %0d ns", delay / 1000), 4'b0000);
+    set_build(1'b1);
+    burst.push_back(burst_header(sf, c, 0, 1, 0, 6));
+    for (int i = 0; i < 6; i++) burst.push_back(random_word());
+    capture_q.delete();
+    raw_capture = 1'b1;
+    cut_after_write(burst, delay, {where, " burst"});
+    raw_capture = 1'b0;
+    set_build(1'b0);
+    cut_burst_sent += 6;
+    cut_burst_words += capture_q.size();
+    foreach (capture_q[i]) begin
+      if (i >= 6 || capture_q[i] != {burst[1 + i], 2'(c), 2'd0, 2'd1, 10'(i), i == 0})
+        fail($sformatf("%s burst: raw word %0d is %h, expected word %0d of the burst", where, i, capture_q[i], i));
+    end
+    expect_flags({where, " burst"}, 4'b0000);
+  endtask
+
   // STIMULUS
   logic [63:0] pkt [$];
   int          user_first [CARRIERS];
@@ -920,6 +1001,14 @@
     send_legal_user(int'(m_subframe), 2, 0);
     expect_flags("descriptor after fab_rst_n", 4'b0000);
 
+    // fab_rst_n A FEW ns AFTER A PACKET'S LAST WORD
+    send('{header(3, 0, int'(m_subframe), 0, 0, 0, 0, 0)});
+    expect_flags("commit before the cuts", 4'b0000);
+    for (int delay = 1000; delay <= 11000; delay += 2000) begin
+      next_tti();
+      cut_round(delay);
+    end
+
     // BOTH AT THE MINIMUM
     seq_set(1'b0, 0, 1'b0, 1'b0);
     pulse_resets(1'b1, 1'b1, RST_MIN, FAB_RST_MIN, "both resets");
@@ -999,6 +1088,8 @@
 
     $display("%0d raw words, %0d commits, %0d switch points without their commit checked", raw_seen, commit_seen, uncommitted_seen);
     $display("%0d pads, %0d of their words taken at the head", pads_sent, pad_words_seen);
+    $display("%0d descriptors cut by fab_rst_n after their last word, %0d of them whole and %0d lost; %0d of %0d burst words arrived",
+             cut_whole + cut_lost, cut_whole, cut_lost, cut_burst_words, cut_burst_sent);
     if (pads_sent == 0 || pad_words_seen == 0) fail("no pad reached the head of the FIFO");
     if (errors == 0) $display("UNIT PASS");
     else             $display("UNIT FAIL (%0d errors)", errors);
