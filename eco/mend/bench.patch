--- a/design.json
+++ b/design.json
@@ -80,10 +80,10 @@
       "+test=idle",
       "+test=onecarrier",
       "+test=mixed",
-      "+test=ratematch",
-      "+test=latest",
-      "+test=reset_clk",
-      "+test=reset_fab",
+      "+test=ratematch +then=single",
+      "+test=latest +then=fourblocks",
+      "+test=reset_clk +then=later_burst",
+      "+test=reset_fab +then=descriptor_cut",
       "+test=reset_both +then=pad",
       "+test=errors",
       "+test=uncommitted"
--- a/tb/hstx_tb.sv
+++ b/tb/hstx_tb.sv
@@ -128,6 +128,15 @@
   longint pad_words     = 0;                       // and their words
   int     rate_checks   = 0;                       // groups of words judged for full rate
   longint rate_judged   = 0;                       // and their words
+  int     cut_count     = 0;                       // descriptors cut by fab_rst_n
+  int     cut_taken     = 0;                       // of them, those that the table took
+  real    cut_delay_min = 0.0;                     // ns from the last word's fab_clk edge to fab_rst_n
+  real    cut_delay_max = 0.0;
+  real    cut_delay_last = 0.0;
+  real    cut_width_min = 0.0;                     // ns that fab_rst_n was held
+  real    cut_width_max = 0.0;
+  real    cut_width_last = 0.0;
+  int     later_drops   = 0;                       // later blocks' bursts dropped among block 0's
 
   // A run ends soon after its first error, except for one that leaves the later checks sound.
   function automatic void error(string text, bit stop_soon = 1'b1);
@@ -488,6 +497,11 @@
                                     pad_count, pad_words, rate_checks, rate_judged)};
     if (switch_last >= 0)
       summary = {summary, $sformatf(", overrun at fab_clk edge %0d to %0d after its register edge", switch_first, switch_last)};
+    if (cut_count > 0)
+      summary = {summary, $sformatf(", %0d descriptors cut %0.2f to %0.2f ns after their last word by fab_rst_n of %0.2f to %0.2f ns, %0d of them taken",
+                                    cut_count, cut_delay_min, cut_delay_max, cut_width_min, cut_width_max, cut_taken)};
+    if (later_drops > 0)
+      summary = {summary, $sformatf(", %0d later blocks' bursts dropped", later_drops)};
     if (err_count == 0) begin
       $display("BENCH summary: %s: %s", test, summary);
       $display("BENCH PASS");
@@ -1859,6 +1873,305 @@
     end_of_span(case_chips);
   endtask
 
+  // RELEASE 1.5 RUNS
+  // Each run plays one case from its vectors with the timing set. Behind another run, both resets
+  // held for 16 fab_clk cycles take the place of the power-on.
+  task automatic case_start(string name, bit chained);
+    if (chained) begin
+      step({name, " case, after both resets"});
+      pulse_resets(1'b1, 1'b1, 16.0 * FAB_PERIOD, 16.0 * FAB_PERIOD);
+    end else begin
+      power_on(BOTH_LONG);
+    end
+    load_case(name, 0);
+    if (case_chips == 0) return;
+    gaps_on = 1'b0;
+    start_timing(16);
+    watchdog = t0 + 28 * case_chips + 200000;
+    set_source(0, 0, case_chips, 4'hf, case_chips);
+    span_chips   = case_chips;
+    span_checked = 0;
+  endtask
+
+  // Channel bits of the blocks that the user descriptors among fabric words 'from' to 'to' describe.
+  function automatic int described_bits(int from, int to);
+    int bits = 0;
+    int i    = from;
+    while (i < to) begin
+      if (int'(fabric[i][63:60]) == PKT_USER && i + 1 < to)
+        bits += (fabric[i + 1][56] ? 2880 : 1920) * int'(fabric[i + 1][55:52]);
+      i += 1 + int'(fabric[i][59:52]);
+    end
+    return bits;
+  endfunction
+
+  // Queues group 0 of the case from 'not_before' on, with a tag on its commit.
+  function automatic int push_tagged_commit(longint not_before);
+    int tag = new_tag();
+    int at  = find_packet(0, int'(schedule[1]), PKT_COMMIT);
+    for (int i = 0; i < int'(schedule[1]); i++) push(fabric[i], not_before, (i == at) ? tag : 0);
+    return at < 0 ? -1 : tag;
+  endfunction
+
+  // The burst behind the last block is tagged with a block that has no descriptor. It must wait until
+  // the build closes and then be dropped with the dropped flag alone, before the switch point. The
+  // build time is counted as in the workload run.
+  task automatic build_closes(int commit_tag, string what, output bit closed);
+    int  probe_tag = new_tag();
+    int  bits      = described_bits(0, int'(schedule[1]));
+    real t_rise;
+    closed = 1'b0;
+    if (commit_tag < 0) begin
+      error({what, ": the case has no commit"});
+      return;
+    end
+    push(header(PKT_BURST, 1, 0, 3, 3, 0, 0), 0, probe_tag);
+    push(DECOY_DATA);
+    flags_allowed[FLAG_DROPPED] = 1'b1;
+    wait_tag(probe_tag);
+    while (fab_err[FLAG_DROPPED] !== 1'b1) begin
+      @(negedge fab_clk);
+      if (cyc >= switch_edge(0)) begin
+        error({what, ": the build did not close before its switch point, the burst behind it is still waiting"});
+        return;
+      end
+    end
+    closed = 1'b1;
+    t_rise = $realtime - FAB_PERIOD / 2.0;
+    build_cycles = longint'($floor((t_rise - tag_time[commit_tag] - FLAG_SYNC * FAB_PERIOD) / clk_period));
+    $display("BENCH note: %s: commit taken at %0.1f ns, burst behind the build at %0.1f ns, dropped flag seen at %0.1f ns",
+             what, tag_time[commit_tag], tag_time[probe_tag], t_rise);
+    $display("BENCH note: %s: build %0d cycles for %0d channel bits at %0d lanes (%0.3f of %0d)", what,
+             build_cycles, bits, LANES, real'(build_cycles) * LANES / bits, bits / LANES);
+    if (build_cycles < longint'(bits / LANES) - 2)
+      error($sformatf("%s: the burst behind the build was dropped %0d cycles after the commit, sooner than %0d lanes can build %0d bits",
+                      what, build_cycles, LANES, bits), 1'b0);
+    check_flags(4'h8, {what, ": burst behind the build"});
+    clear_flags(4'h8, {what, ": burst behind the build"});
+  endtask
+
+  // RUN: ONE BLOCK AT FULL RATE
+  // The descriptors, the commit and the block's words in need order go just after T0, with a word
+  // offered in every fab_clk cycle.
+  task automatic run_single(bit chained);
+    int tag;
+    bit closed;
+    case_start("single", chained);
+    if (case_chips == 0) return;
+    wait_edge(t0 + 4);
+    rate_words  = 0;
+    rate_stalls = 0;
+    rate_watch  = 1'b1;
+    tag = push_tagged_commit(0);
+    wait_sent();
+    rate_watch = 1'b0;
+    $display("BENCH note: single: %0d words offered in %0d fab_clk cycles, fab_ready low in %0d of them",
+             schedule[1], rate_words, rate_stalls);
+    build_closes(tag, "single block at full rate", closed);
+    if (closed) switch_quiet(0, "single block at its switch point");
+    end_of_span(case_chips);
+  endtask
+
+  // RUN: FOUR BLOCKS AT FULL RATE
+  // Block 0's parity streams are longer than its systematic stream, so its TTI is committed just after
+  // T0 rather than one slot ahead, as the interface note asks of such a TTI.
+  task automatic run_fourblocks(bit chained);
+    int tag;
+    bit closed;
+    case_start("fourblocks", chained);
+    if (case_chips == 0) return;
+    wait_edge(t0 + 4);
+    tag = push_tagged_commit(0);
+    build_closes(tag, "four blocks at full rate", closed);
+    if (closed) switch_quiet(0, "four blocks at their switch point");
+    end_of_span(case_chips);
+  endtask
+
+  // RUN: FAB_RST_N INSIDE A DESCRIPTOR
+  // Delays from the fab_clk edge that takes a descriptor's last word to fab_rst_n, and the reset's
+  // widths, in ns. Trial k takes delay k mod 5 and width k mod 3, so every pair comes up.
+  real CUT_DELAYS [5] = '{8.0, 10.5, 13.0, 15.5, 18.0};
+  real CUT_WIDTHS [3] = '{25.0, 30.0, 35.0};
+
+  // The time nearest 'target' within 'low' to 'high' that keeps clear of both clocks' edges.
+  function automatic real clear_within(real target, real low, real high);
+    for (int i = 0; i < 160; i++) begin
+      real t = target + ((i % 2 == 1) ? 0.125 : -0.125) * ((i + 1) / 2);
+      if (t >= low && t <= high && clear_of_edges(t) == t) return t;
+    end
+    return -1.0;
+  endfunction
+
+  // The packet's words go at full rate, and fab_rst_n falls 'delay' ns after the fab_clk edge that
+  // takes its last word and is held 'width' ns. The sender's own reset forgets what it sent.
+  task automatic cut_after(logic [63:0] words [$], longint not_before, real delay, real width, string what);
+    int  tag = new_tag();
+    real t_cut;
+    real length;
+    for (int i = 0; i < words.size(); i++) push(words[i], not_before, (i == words.size() - 1) ? tag : 0);
+    wait_tag(tag);
+    t_cut  = clear_within(tag_time[tag] + delay, tag_time[tag] + 8.0, tag_time[tag] + 18.0);
+    length = clear_within(t_cut + width, t_cut + 25.0, t_cut + 35.0) - t_cut;
+    if (t_cut < 0.0 || length < 0.0) begin
+      error({what, ": no reset time clear of the clock edges"});
+      return;
+    end
+    delay_to(t_cut);
+    pulse_resets(1'b0, 1'b1, 0.0, length);
+    cut_delay_last = t_cut - tag_time[tag];
+    cut_width_last = fab_release - t_cut;
+    if (cut_count == 0 || cut_delay_last < cut_delay_min) cut_delay_min = cut_delay_last;
+    if (cut_count == 0 || cut_delay_last > cut_delay_max) cut_delay_max = cut_delay_last;
+    if (cut_count == 0 || cut_width_last < cut_width_min) cut_width_min = cut_width_last;
+    if (cut_count == 0 || cut_width_last > cut_width_max) cut_width_max = cut_width_last;
+    cut_count++;
+  endtask
+
+  // One descriptor whose place in the table is still empty, cut and then sent again. It arrives whole
+  // or not at all, and fab_rst_n clears no flag, so no flag may rise before it is sent again. The copy
+  // sent again is refused as a second descriptor, with the malformed flag, exactly when the cut one
+  // was taken. A flag after the cut is cleared, so the later checks stay sound, and ends the cuts of
+  // the run, so that the TTI still goes on air and is judged.
+  task automatic cut_trial(logic [63:0] words [$], longint not_before, string kind, inout bit clean);
+    real   delay = CUT_DELAYS[cut_count % 5];
+    real   width = CUT_WIDTHS[cut_count % 3];
+    string what  = $sformatf("%s cut %0.1f ns after its last word, fab_rst_n %0.0f ns", kind, delay, width);
+    string fate;
+    if (!clean) begin
+      foreach (words[i]) push(words[i], not_before);
+      check_flags(4'h0, {kind, " sent whole"});
+      return;
+    end
+    flags_allowed[FLAG_MALFORMED] = 1'b1;
+    cut_after(words, not_before, delay, width, what);
+    check_flags(4'h0, {what, ", before it is sent again"}, 1'b0);
+    if (fab_err !== 4'h0) begin
+      clean = 1'b0;
+      clear_flags(4'h2, what);
+      flags_allowed[FLAG_MALFORMED] = 1'b1;
+    end
+    foreach (words[i]) push(words[i]);
+    wait_sent();
+    wait_fab(16);
+    if (fab_err === 4'h2) begin
+      cut_taken++;
+      fate = "taken, the copy sent again refused";
+      clear_flags(4'h2, {what, ", sent again"});
+    end else if (fab_err === 4'h0) begin
+      fate = "lost, the copy sent again taken";
+    end else begin
+      fate = $sformatf("fab_err %b", fab_err);
+      error($sformatf("%s: fab_err %b once sent again, expected 0000 or 0010", what, fab_err));
+    end
+    flags_allowed[FLAG_MALFORMED] = 1'b0;
+    $display("BENCH note: %s: fab_rst_n %0.2f ns after the last word, held %0.2f ns, %s", what, cut_delay_last,
+             cut_width_last, fate);
+  endtask
+
+  // Both TTIs of the fourcarriers case, with each carrier and user descriptor sent as a transfer of its
+  // own, at full rate, cut by fab_rst_n and sent again. The commit and the bursts follow whole, and every
+  // carrier must go on air with the gains and blocks sent.
+  task automatic run_descriptor_cut(bit chained);
+    bit clean = 1'b1;
+    case_start("fourcarriers", chained);
+    if (case_chips == 0) return;
+    if (group_count != 2) begin
+      error("the fourcarriers case is not two TTIs");
+      return;
+    end
+    for (int group = 0; group < 2; group++) begin
+      int     start  = group_start(group);
+      int     stop   = start + int'(schedule[2 * group + 1]);
+      int     at     = start;
+      longint sent   = t0 + longint'(schedule[2 * group]);
+      step($sformatf("descriptors of TTI %0d cut by fab_rst_n", group));
+      while (at < stop && int'(fabric[at][63:60]) inside {PKT_CARRIER, PKT_USER}) begin
+        logic [63:0] words [$];
+        string       kind;
+        if (int'(fabric[at][63:60]) == PKT_CARRIER)
+          kind = $sformatf("TTI %0d carrier descriptor of carrier %0d", group, int'(fabric[at][48:47]));
+        else
+          kind = $sformatf("TTI %0d user descriptor of carrier %0d user %0d", group, int'(fabric[at][48:47]),
+                           int'(fabric[at][46:45]));
+        for (int i = at; i <= at + int'(fabric[at][59:52]); i++) words.push_back(fabric[i]);
+        cut_trial(words, sent, kind, clean);
+        at += 1 + int'(fabric[at][59:52]);
+      end
+      if (at >= stop || int'(fabric[at][63:60]) != PKT_COMMIT) begin
+        error($sformatf("TTI %0d of the fourcarriers case has no commit behind its descriptors", group));
+        return;
+      end
+      for (int i = at; i < stop; i++) push(fabric[i]);
+      check_flags(4'h0, $sformatf("TTI %0d: commit and bursts after the cuts", group));
+      switch_quiet(group, $sformatf("TTI %0d after the cuts, at its switch point", group));
+    end
+    end_of_span(case_chips);
+  endtask
+
+  // RUN: A LATER BLOCK'S BURST AMONG BLOCK 0'S
+
+  // In TTI 'group' of the threeblocks case, a two-word burst of block 'block' at start word 0 follows
+  // block 0's first burst. Block 0 is being selected, so the burst must be dropped with the dropped flag
+  // alone, at once or once the words already taken have left selection, and every block must still go
+  // on air bit-exact.
+  task automatic later_burst(int group, int block);
+    int     start  = group_start(group);
+    int     count  = int'(schedule[2 * group + 1]);
+    int     first  = find_packet(start, start + count, PKT_BURST);
+    int     after;
+    int     stream;
+    int     tag    = new_tag();
+    int     cycles = 0;
+    string  what   = $sformatf("TTI %0d: burst of block %0d after block 0's first burst", group, block);
+    longint sent   = t0 + longint'(schedule[2 * group]);
+    if (first < 0 || fabric[first][46:45] != 2'd0) begin
+      error($sformatf("TTI %0d of the threeblocks case does not start its bursts with block 0", group));
+      return;
+    end
+    after  = first + 1 + int'(fabric[first][59:52]);
+    stream = (int'(fabric[first][44:43]) == 2) ? 1 : 2;
+    step(what);
+    for (int i = start; i < after; i++) push(fabric[i], sent);
+    push(header(PKT_BURST, 2, int'(fabric[first][51:49]), int'(fabric[first][48:47]), block, stream, 0));
+    push(DECOY_DATA);
+    push(DECOY_DATA, 0, tag);
+    for (int i = after; i < start + count; i++) push(fabric[i]);
+    flags_allowed[FLAG_DROPPED] = 1'b1;
+    wait_tag(tag);
+    while (fab_err[FLAG_DROPPED] !== 1'b1 && cycles <= FLAG_WAIT) begin
+      @(negedge fab_clk);
+      cycles++;
+    end
+    if (fab_err[FLAG_DROPPED] !== 1'b1) begin
+      error($sformatf("%s: no dropped flag %0d fab_clk cycles after it was taken", what, FLAG_WAIT), 1'b0);
+      while (fab_ready !== 1'b0 && send_q.size() > 0 && cycles < 8 * FLAG_WAIT) begin
+        @(negedge fab_clk);
+        cycles++;
+      end
+      if (fab_ready === 1'b0)
+        $display("BENCH note: %s: fab_ready is low %0d fab_clk cycles after it was taken, with %0d words still to send",
+                 what, cycles, send_q.size());
+    end else begin
+      later_drops++;
+      $display("BENCH note: %s: dropped flag %0d fab_clk cycles after it was taken", what, cycles);
+    end
+    check_flags(4'h8, {what, ": the rest of the TTI"});
+    clear_flags(4'h8, what);
+    switch_quiet(group, $sformatf("TTI %0d at its switch point", group));
+  endtask
+
+  task automatic run_later_burst(bit chained);
+    case_start("threeblocks", chained);
+    if (case_chips == 0) return;
+    if (group_count != 2) begin
+      error("the threeblocks case is not two TTIs");
+      return;
+    end
+    later_burst(0, 1);
+    later_burst(1, 2);
+    end_of_span(case_chips);
+  endtask
+
   // MAIN
   initial begin : main
     foreach (tag_done[i]) tag_done[i] = 1'b0;
@@ -1895,15 +2208,27 @@
       "errors":     run_errors();
       "uncommitted": run_uncommitted();
       "pad":        run_pad(1'b0);
+      "single":     run_single(1'b0);
+      "fourblocks": run_fourblocks(1'b0);
+      "descriptor_cut": run_descriptor_cut(1'b0);
+      "later_burst": run_later_burst(1'b0);
       default:      error($sformatf("unknown test %s", test));
     endcase
 
-    // Sign-off takes twelve runs at most, so +then=pad adds the pad cases behind another run.
+    // Sign-off takes twelve runs at most, so +then=NAME adds the pad run or a release 1.5 run behind
+    // another run in the same simulation.
     if ($value$plusargs("then=%s", then_run)) begin
-      if (then_run != "pad") error($sformatf("unknown run %s to follow %s", then_run, test));
+      if (!(then_run inside {"pad", "single", "fourblocks", "descriptor_cut", "later_burst"}))
+        error($sformatf("unknown run %s to follow %s", then_run, test));
       else if (err_count == 0) begin
-        test = {test, " then pad"};
-        run_pad(1'b1);
+        test = {test, " then ", then_run};
+        case (then_run)
+          "pad":            run_pad(1'b1);
+          "single":         run_single(1'b1);
+          "fourblocks":     run_fourblocks(1'b1);
+          "descriptor_cut": run_descriptor_cut(1'b1);
+          default:          run_later_burst(1'b1);
+        endcase
       end
     end
 
