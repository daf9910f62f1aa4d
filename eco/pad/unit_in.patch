--- a/tests/unit/in/tb_in.sv
+++ b/tests/unit/in/tb_in.sv
@@ -148,6 +148,23 @@
     return {$urandom, $urandom};
   endfunction
 
+  typedef logic [63:0] words_t [$];
+
+  // a packet of any type with random header fields and payload, the subframe field given or random
+  function automatic words_t filler(input int kind, input int length, input int subframe,
+                                    input logic [3:0] low = 4'h0);
+    words_t      words;
+    logic [63:0] head;
+    head        = random_word();
+    head[63:60] = 4'(kind);
+    head[59:52] = 8'(length);
+    head[3:0]   = head[3:0] | low;
+    if (subframe >= 0) head[51:49] = 3'(subframe);
+    words.push_back(head);
+    for (int i = 0; i < length; i++) words.push_back(random_word());
+    return words;
+  endfunction
+
   // MODEL
   logic        m_car_valid [CARRIERS];
   logic [12:0] m_code [CARRIERS];
@@ -210,6 +227,7 @@
       else             m_flags[FLAG_MALFORMED] = 1'b1;
       return 1;
     end
+    if (kind == 6) return 1;
     if (kind < 1 || kind > 5) begin
       if (seq_valid) m_flags[FLAG_MALFORMED] = 1'b1;
       return 1;
@@ -556,12 +574,50 @@
     $display("%s: fab_ready rose %0d ns after the later release", where, (ready_rose - released) / 1000);
   endtask
 
+  // PADS AT THE HEAD
+  // Every word of a pad leaves the head of the FIFO in the cycle that it is there.
+  int pads_sent = 0;
+  int pad_left = 0;                 // payload words of the pad at the head still to come
+  int pad_words_seen = 0;
+
+  always @(posedge clk) begin
+    bit pad_word;
+    if (!rst_n) begin
+      pad_left = 0;
+    end else if (dut.head_valid) begin
+      pad_word = dut.head[64] ? (dut.head[63:60] == 4'd6) : (pad_left > 0);
+      if (pad_word && !dut.head_pop) fail("a word of a pad waited at the head of the FIFO");
+      if (dut.head_pop) begin
+        if (dut.head[64])      pad_left = (dut.head[63:60] == 4'd6) ? int'(dut.head[59:52]) : 0;
+        else if (pad_left > 0) pad_left--;
+        if (pad_word) pad_words_seen++;
+      end
+    end
+  end
+
+  task automatic send_pad(input int length, input int subframe = -1, input logic [3:0] low = 4'h0);
+    pads_sent++;
+    send(filler(6, length, subframe, low));
+  endtask
+
+  // lengths 0 and 1 with every subframe field, so that a pad judged like a timed packet would wait
+  // or be late in any state, then 255 words
+  task automatic send_pads();
+    for (int sf = 0; sf < 8; sf++) begin
+      send_pad(0, sf);
+      send_pad(1, sf);
+    end
+    send_pad(255);
+  endtask
+
   // STIMULUS
   logic [63:0] pkt [$];
   int          user_first [CARRIERS];
   bit          left_open = 1'b0;    // the last reset pass left its table without a commit
 
   logic [63:0] carrier_words [$];
+  int          unknown_kinds [3] = '{0, 7, 15};
+  int          pad_lengths [3]   = '{0, 1, 255};
 
   // a carrier descriptor with random gains and code, left in carrier_words
   task automatic make_carrier(input int sf, input int c);
@@ -622,6 +678,8 @@
     expect_flags("no timing", 4'b0100);
     send('{header(5, 0, 3, 0, 0, 0, 0, 4)});
     expect_flags("clear without timing", 4'b0000);
+    send_pads();
+    expect_flags("pads without timing", 4'b0000);
 
     // DESCRIPTORS FOR SUBFRAME 0
     timing_set();
@@ -658,6 +716,17 @@
     send_one("unknown type 0", '{header(0, 2, 0, 0, 0, 0, 0, 0), header(3, 0, 0, 0, 0, 0, 0, 0), random_word()}, 4'b0010);
     send_one("unknown type 15", '{header(15, 1, 0, 0, 0, 0, 0, 0), header(3, 0, 0, 0, 0, 0, 0, 0)}, 4'b0010);
 
+    // PAD PACKETS
+    // Pads set no flag with the timing set and descriptors in the table. Types 0, 7 and 15 stay unknown.
+    send_pads();
+    expect_flags("pads with the timing set", 4'b0000);
+    foreach (unknown_kinds[k]) begin
+      foreach (pad_lengths[l]) begin
+        send_one($sformatf("type %0d of length %0d", unknown_kinds[k], pad_lengths[l]),
+                 filler(unknown_kinds[k], pad_lengths[l], -1), 4'b0010);
+      end
+    end
+
     // legal edge cases
     send_one("Ndata at 64 min", '{header(2, 1, 0, 1, 0, 0, 0, 0), user_word(60, 60, 61, 13, 2, 0)}, 4'b0000);
     send_one("last slot and the longest streams", '{header(2, 1, 0, 1, 1, 0, 0, 0), user_word(43200, 43200, 43200, 12, 1, 1)}, 4'b0000);
@@ -686,8 +755,9 @@
       int b;
       b = $urandom_range(BLOCKS - 1);
       send_burst(0, b / 4, b % 4, $urandom_range(2), $urandom_range(600), $urandom_range(1, 20));
+      send_pad(pad_lengths[n % 3]);
     end
-    expect_flags("bursts", 4'b0000);
+    expect_flags("bursts with pads between them", 4'b0000);
     send_burst(0, 1, 1, 3, 0, 4);
     expect_flags("stream 3", 4'b0010);
     clear_flags();
@@ -715,6 +785,7 @@
     for (int c = 0; c < CARRIERS; c++) user_first[c] = 0;
     make_carrier(1, 2);
     send(carrier_words);
+    send_pad(255);
     send_legal_user(1, 2, 1);
     for (int n = 0; n < 6; n++) send_burst(1, 0, 0, 0, 0, 3);
     repeat (300) @(posedge clk);
@@ -734,6 +805,8 @@
 
     // LATE PACKETS
     switch_point();
+    send_pads();
+    expect_flags("pads in the frozen table", 4'b0000);
     make_carrier(1, 0);
     send_one("carrier after the switch point", carrier_words, 4'b0001);
     send_one("commit after the switch point", '{header(3, 0, 1, 0, 0, 0, 0, 0)}, 4'b0001);
@@ -764,6 +837,8 @@
     pulse_event(FLAG_DROPPED, 1'b1);
     pulse_event(FLAG_STROBE, 1'b0);
     check_flags("events");
+    send_pad(1, -1, 4'hf);
+    expect_flags("pad with every mask bit set", 4'b1101);
     send('{header(5, 0, 0, 0, 0, 0, 0, 9)});
     expect_flags("clear of overrun and dropped", 4'b0100);
     pulse_event(FLAG_OVERRUN, 1'b0);
@@ -799,6 +874,7 @@
     timing_set();
     send_pause = 1'b0;
     check_table("after rst_n");
+    send_pad(1);
     make_carrier(0, 3);
     send(carrier_words);
     send_legal_user(0, 3, 1);
@@ -922,6 +998,8 @@
     expect_flags("switch point of a commit alone", 4'b0000);
 
     $display("%0d raw words, %0d commits, %0d switch points without their commit checked", raw_seen, commit_seen, uncommitted_seen);
+    $display("%0d pads, %0d of their words taken at the head", pads_sent, pad_words_seen);
+    if (pads_sent == 0 || pad_words_seen == 0) fail("no pad reached the head of the FIFO");
     if (errors == 0) $display("UNIT PASS");
     else             $display("UNIT FAIL (%0d errors)", errors);
     $finish;
