--- a/design.json
+++ b/design.json
@@ -84,7 +84,7 @@
       "+test=latest",
       "+test=reset_clk",
       "+test=reset_fab",
-      "+test=reset_both",
+      "+test=reset_both +then=pad",
       "+test=errors",
       "+test=uncommitted"
     ]
--- a/tb/hstx_tb.sv
+++ b/tb/hstx_tb.sv
@@ -37,6 +37,7 @@
   localparam int     PKT_COMMIT     = 3;
   localparam int     PKT_BURST      = 4;
   localparam int     PKT_CLEAR      = 5;
+  localparam int     PKT_PAD        = 6;
   localparam int     FLAG_OVERRUN   = 0;
   localparam int     FLAG_MALFORMED = 1;
   localparam int     FLAG_STROBE    = 2;
@@ -88,6 +89,7 @@
   real    rst_shortest = 19.0;                     // shortest rst_n, 2 cycles or 19 ns
   int     clk_half_ps = 4650;
   string  test        = "";
+  string  then_run    = "";                       // a second run behind the first, with +then=NAME
   string  cases_dir   = "tests/cases";
   longint cyc         = 0;                        // rising edges of clk so far
   longint power_edge  = -1;                       // start of the power window
@@ -122,6 +124,10 @@
   int     switch_sets   = 0;                       // of them, those that must raise it
   int     switch_first  = -1;                      // fab_clk edges to the overrun, fewest
   int     switch_last   = -1;                      // and most
+  int     pad_count     = 0;                       // pad packets queued
+  longint pad_words     = 0;                       // and their words
+  int     rate_checks   = 0;                       // groups of words judged for full rate
+  longint rate_judged   = 0;                       // and their words
 
   // A run ends soon after its first error, except for one that leaves the later checks sound.
   function automatic void error(string text, bit stop_soon = 1'b1);
@@ -252,12 +258,16 @@
   bit     started      = 1'b0;                     // the start state has run, resets may now be judged
   bit     trim_req     = 1'b0;
   int     trim_fill    = 0;
+  logic [63:0] trim_words [$];      // offered behind the rest of a packet cut by rst_n
   logic [63:0] restart_words [$];   // offered as soon as fab_rst_n is released
   bit     gaps_on      = 1'b0;
   int     packet_left  = 0;     // words of the packet in progress still to be taken
   longint words_sent   = 0;
   logic [63:0] last_header = '0;
   longint header_word  = 0;     // word count at which last_header was taken
+  bit     rate_watch   = 1'b0;  // a word offered now must be taken at the next fab_clk edge
+  longint rate_words   = 0;     // fab_clk cycles with a word offered while watched
+  int     rate_stalls  = 0;     // of them, those with fab_ready low
   real    tag_time [TAGS];
   bit     tag_done [TAGS];
   int     next_tag     = 1;
@@ -302,6 +312,8 @@
     if (keep == 0 && fab_valid) keep = 1 + int'(send_q[0].word[59:52]);
     while (send_q.size() > keep) void'(send_q.pop_back());
     repeat (trim_fill) push(header(PKT_CLEAR, 0));
+    foreach (trim_words[i]) push(trim_words[i]);
+    trim_words.delete();
   endfunction
 
   function automatic bit may_offer();
@@ -339,6 +351,10 @@
       end
     end
     ready_seen = (fab_ready === 1'b1);
+    if (rate_watch && fab_valid) begin
+      rate_words++;
+      if (!ready_seen) rate_stalls++;
+    end
     if (idle_wanted && !fab_valid && send_q.size() == 0) -> sender_idle;
     watch_flags();
   end
@@ -467,6 +483,9 @@
     if (build_cycles >= 0) summary = {summary, $sformatf(", build %0d cycles", build_cycles)};
     if (switch_checks > 0)
       summary = {summary, $sformatf(", %0d switch points judged (%0d with overrun due)", switch_checks, switch_sets)};
+    if (pad_count > 0)
+      summary = {summary, $sformatf(", %0d pads of %0d words, %0d groups of %0d words at full rate",
+                                    pad_count, pad_words, rate_checks, rate_judged)};
     if (switch_last >= 0)
       summary = {summary, $sformatf(", overrun at fab_clk edge %0d to %0d after its register edge", switch_first, switch_last)};
     if (err_count == 0) begin
@@ -1562,6 +1581,284 @@
     end_of_span(TTI_7);
   endtask
 
+  // RUN: PAD PACKETS
+  // A filler packet of any type with random header fields and payload. Its first and last payload
+  // words read as the header of a 255-word burst, so that a receiver that frames it wrongly
+  // swallows the packet behind it.
+  function automatic void filler(ref logic [63:0] words [$], input int kind, input int length,
+                                 input int subframe = -1, input logic [3:0] low = 4'h0);
+    logic [63:0] word = {$urandom, $urandom};
+    word[63:60] = 4'(kind);
+    word[59:52] = 8'(length);
+    if (subframe >= 0) word[51:49] = 3'(subframe);
+    word[3:0] = word[3:0] | low;
+    words.push_back(word);
+    for (int i = 0; i < length; i++) begin
+      word = {$urandom, $urandom};
+      if (i == 0 || i == length - 1) word[63:52] = DECOY_DATA[63:52];
+      words.push_back(word);
+    end
+  endfunction
+
+  function automatic void pad_packet(ref logic [63:0] words [$], input int length, input int subframe = -1,
+                                     input logic [3:0] low = 4'h0);
+    filler(words, PKT_PAD, length, subframe, low);
+    pad_count++;
+    pad_words += 1 + length;
+  endfunction
+
+  // Lengths 0 and 1 with every value of the subframe field, so that a pad judged like a timed packet
+  // would wait or be dropped as late in any state of the timing, then one of 255 words.
+  function automatic void pad_mix(ref logic [63:0] words [$]);
+    for (int subframe = 0; subframe < 8; subframe++) begin
+      pad_packet(words, 0, subframe);
+      pad_packet(words, 1, subframe);
+    end
+    pad_packet(words, 255);
+  endfunction
+
+  // Header-only pads back to back. A parser that held each pad's header for one more cycle would take
+  // them at half the clk rate, below the fabric's, so the FIFO would fill and fab_ready fall.
+  function automatic void pad_stream(ref logic [63:0] words [$], input int count);
+    repeat (count) pad_packet(words, 0);
+  endfunction
+
+  // With nothing waiting ahead, every word offered must be taken at the next fab_clk edge.
+  task automatic watch_rate(string what);
+    rate_stalls = 0;
+    rate_words  = 0;
+    rate_watch  = 1'b1;
+    wait_sent();
+    rate_watch  = 1'b0;
+    rate_checks++;
+    rate_judged += rate_words;
+    if (rate_words == 0)
+      error({what, ": no word was offered while the rate was watched"});
+    else if (rate_stalls > 0)
+      error($sformatf("%s: fab_ready low in %0d of %0d cycles with a word offered and nothing waiting ahead",
+                      what, rate_stalls, rate_words));
+  endtask
+
+  task automatic send_at_rate(logic [63:0] words [$], string what);
+    wait_sent();
+    wait_fab(8);
+    foreach (words[i]) push(words[i]);
+    watch_rate(what);
+  endtask
+
+  // The packet behind the pads is an unknown type, whose malformed flag shows that it was framed.
+  task automatic framed_check(string what, logic [3:0] others = 4'h0);
+    push(UNKNOWN);
+    expect_flag(FLAG_MALFORMED, {what, ": unknown type behind them"}, others);
+    clear_flags(4'h2, what);
+  endtask
+
+  // Types 0, 7 and 15 stay unknown. Each must raise the malformed flag and be skipped whole, so that
+  // the clear behind it is taken.
+  task automatic unknown_types(string what);
+    int          kinds [3]   = '{0, 7, 15};
+    int          lengths [3] = '{0, 1, 255};
+    logic [63:0] words [$];
+    foreach (kinds[k]) begin
+      foreach (lengths[l]) begin
+        words.delete();
+        filler(words, kinds[k], lengths[l]);
+        foreach (words[i]) push(words[i]);
+        malformed($sformatf("%s: type %0d of length %0d", what, kinds[k], lengths[l]));
+      end
+    end
+  endtask
+
+  task automatic pads_around_clear();
+    logic [63:0] words [$];
+    push(UNKNOWN);
+    expect_flag(FLAG_MALFORMED, "malformed flag ahead of the pads around a clear");
+    push(header(PKT_BURST, 1, 0, 1, 0, 0, 0));
+    push(DECOY_DATA);
+    expect_flag(FLAG_DROPPED, "burst with no build open, ahead of the pads around a clear", 4'h2);
+
+    // every mask bit set in a pad's clear field clears nothing
+    pad_packet(words, 1, -1, 4'hf);
+    foreach (words[i]) push(words[i]);
+    check_flags(4'ha, "pad with every mask bit set");
+
+    // a clear of the malformed flag alone, with pads just before and just after it
+    words.delete();
+    pad_packet(words, 0, -1, 4'hf);
+    words.push_back(header(PKT_CLEAR, 0, 0, 0, 0, 0, 0, 2));
+    pad_packet(words, 255, -1, 4'hf);
+    pad_packet(words, 1);
+    foreach (words[i]) push(words[i]);
+    wait_sent();
+    wait_flags(4'h2, 4'h0, FLAG_WAIT, "clear between pads");
+    flags_allowed[FLAG_MALFORMED] = 1'b0;
+    check_flags(4'h8, "pads just before and just after a clear of the malformed flag");
+    clear_flags(4'h8, "pads around a clear");
+  endtask
+
+  // A fresh timing, whose samples are counted from its own first chip.
+  task automatic pad_timing();
+    start_timing(8);
+    span_checked = 0;
+    wait_edge(t0 + 4);
+  endtask
+
+  // A 255-word pad cut after word 'position' by the chosen resets. Pads are the first packets after
+  // the reset, offered while it is still held.
+  task automatic pad_in_reset(bit clk_side, bit fab_side, int position, string what);
+    logic [63:0] words [$];
+    logic [63:0] after [$];
+    int          tag = new_tag();
+    step(what);
+    pad_packet(words, 255);
+    for (int i = 0; i < words.size(); i++) push(words[i], 0, (i == position - 1) ? tag : 0, i == position - 1);
+    wait_tag(tag);
+    to_fab_edge();
+    pad_packet(after, 0);
+    pad_packet(after, 1);
+    pad_packet(after, 255);
+    if (fab_side) begin
+      restart_words = after;
+    end else begin
+      trim_fill  = 0;
+      trim_words = after;
+      trim_req   = 1'b1;
+    end
+    pulse_resets(clk_side, fab_side, rst_shortest, FAB_RESET);
+    watch_rate({what, ": pads after the reset"});
+    check_flags(4'h0, {what, ": pads after the reset"});
+    if (clk_side) pad_timing();
+    framed_check(what);
+  endtask
+
+  // The small case with pads after its carrier descriptor, after its commit, between every two of its
+  // bursts, in the frozen table and behind a burst that waits.
+  task automatic pad_small_case();
+    logic [63:0] words [$];
+    int          user_at   = find_packet(0, fabric_count, PKT_USER);
+    int          commit_at = find_packet(0, fabric_count, PKT_COMMIT);
+    int          at;
+    int          between   = 0;
+    longint      opening   = t0 + FIRST_TTI + TABLE_CLEAR;
+    if (group_count != 1 || user_at < 1 || commit_at < user_at || fabric[0][63:60] != 4'(PKT_CARRIER)) begin
+      error("the small case is not one group of carrier descriptors, user descriptors, a commit and bursts");
+      return;
+    end
+
+    // carriers only
+    step("small case: pads behind its carrier descriptors");
+    for (int i = 0; i < user_at; i++) push(fabric[i], t0 + longint'(schedule[0]));
+    wait_sent();
+    pad_mix(words);
+    send_at_rate(words, "pads in a table with carriers only");
+
+    // committed, no burst yet
+    step("small case: pads behind its commit");
+    for (int i = user_at; i <= commit_at; i++) push(fabric[i]);
+    wait_sent();
+    words.delete();
+    pad_mix(words);
+    send_at_rate(words, "pads after the commit");
+
+    // open build: lengths 0, 1, 255 and a random one in turn between every two bursts
+    step("small case: pads between its bursts");
+    at = commit_at + 1;
+    while (at < fabric_count) begin
+      int last = at + int'(fabric[at][59:52]);
+      for (int i = at; i <= last; i++) push(fabric[i]);
+      at = last + 1;
+      if (at < fabric_count) begin
+        words.delete();
+        case (between % 4)
+          0:       pad_packet(words, 0);
+          1:       pad_packet(words, 1);
+          2:       pad_packet(words, 255);
+          default: pad_packet(words, $urandom_range(2, 254));
+        endcase
+        foreach (words[i]) push(words[i]);
+        between++;
+      end
+    end
+    check_flags(4'h0, $sformatf("bursts with %0d pads between them", between));
+
+    // frozen table, from the switch point of subframe 0 to the opening of the next window
+    wait_edge(switch_edge(0) + 4);
+    step("pads in the frozen table of subframe 0");
+    words.delete();
+    pad_mix(words);
+    send_at_rate(words, "pads in the frozen table");
+    check_flags(4'h0, "pads in the frozen table");
+
+    // A burst for subframe 1 waits until that window opens, and is then dropped, since no build of
+    // subframe 1 is open. The pads behind it fill the FIFO.
+    if (cyc >= opening - 200) begin
+      error("the frozen pads ran too close to the opening of the next window");
+      return;
+    end
+    step("pads behind a burst for subframe 1, which waits");
+    push(header(PKT_BURST, 1, 1, 1, 0, 0, 0));
+    push(DECOY_DATA);
+    words.delete();
+    pad_mix(words);
+    foreach (words[i]) push(words[i]);
+    while (!(fab_valid && fab_ready === 1'b0) && cyc < opening) @(negedge fab_clk);
+    if (cyc >= opening) error("a burst for subframe 1 did not wait: fab_ready stayed high until its window opened");
+    flags_allowed[FLAG_DROPPED] = 1'b1;
+    wait_sent();
+    wait_flags(4'h8, 4'h8, FLAG_WAIT, "burst for subframe 1 dropped when its window opened");
+    check_flags(4'h8, "pads behind a waiting burst");
+    framed_check("pads behind a waiting burst", 4'h8);
+    clear_flags(4'h8, "burst for subframe 1");
+  endtask
+
+  // Pads in every place that the interface note names. When chained behind another run, both resets
+  // take the place of the power-on.
+  task automatic run_pad(bit chained);
+    logic [63:0] words [$];
+    if (chained) begin
+      step("pad cases, after both resets");
+      pulse_resets(1'b1, 1'b1, 16.0 * FAB_PERIOD, 16.0 * FAB_PERIOD);
+    end else begin
+      power_on(BOTH_LONG);
+    end
+    watchdog = cyc + 400000;
+    load_case("small", 0);
+    if (case_chips == 0) return;
+    span_chips = case_chips;
+
+    // no timing: the first packets after the first reset
+    step("pads with no timing");
+    pad_mix(words);
+    pad_stream(words, 96);
+    send_at_rate(words, "pads with no timing");
+    check_flags(4'h0, "pads with no timing");
+    pad_timing();
+    framed_check("pads with no timing");
+
+    // inside each reset, and first after it
+    for (int position = 1; position <= 200; position += 99) begin
+      pad_in_reset(1'b1, 1'b0, position, $sformatf("rst_n after word %0d of a 256-word pad", position));
+      pad_in_reset(1'b0, 1'b1, position, $sformatf("fab_rst_n after word %0d of a 256-word pad", position));
+      pad_in_reset(1'b1, 1'b1, position, $sformatf("both resets after word %0d of a 256-word pad", position));
+    end
+
+    // timing set, empty table
+    step("unknown types and pads with the timing set and an empty table");
+    watchdog = t0 + 28 * case_chips + 200000;
+    set_source(0, 0, case_chips, 4'hf, case_chips);
+    unknown_types("timing set");
+    words.delete();
+    pad_mix(words);
+    pad_stream(words, 96);
+    send_at_rate(words, "pads with the timing set");
+    check_flags(4'h0, "pads with the timing set");
+    framed_check("pads with the timing set");
+    pads_around_clear();
+
+    pad_small_case();
+    end_of_span(case_chips);
+  endtask
+
   // MAIN
   initial begin : main
     foreach (tag_done[i]) tag_done[i] = 1'b0;
@@ -1597,9 +1894,19 @@
       "reset_both": run_reset_both();
       "errors":     run_errors();
       "uncommitted": run_uncommitted();
+      "pad":        run_pad(1'b0);
       default:      error($sformatf("unknown test %s", test));
     endcase
 
+    // Sign-off takes twelve runs at most, so +then=pad adds the pad cases behind another run.
+    if ($value$plusargs("then=%s", then_run)) begin
+      if (then_run != "pad") error($sformatf("unknown run %s to follow %s", then_run, test));
+      else if (err_count == 0) begin
+        test = {test, " then pad"};
+        run_pad(1'b1);
+      end
+    end
+
     if (err_count == 0 && lat_ref < 0) error("no sample was seen");
     finish_run();
   end
