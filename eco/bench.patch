--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=reset_clk",
       "+test=reset_fab",
       "+test=reset_both",
-      "+test=errors"
+      "+test=errors",
+      "+test=uncommitted"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/hstx_tb.sv
+++ b/tb/hstx_tb.sv
@@ -15,12 +15,20 @@
   localparam real    FAB_PERIOD   = 12.5;
   localparam real    FAB_OFFSET   = 3.3;         // keeps the two clocks' edges drifting
   localparam int     FLAG_SYNC    = 4;           // fab_clk cycles from an event to fab_err, at most
+  localparam int     FLAG_FIRST   = 2;           // fab_clk edges after the flag register's clk edge, earliest
+  localparam int     FLAG_LAST    = 3;           // and latest, at which fab_err changes
+  localparam int     RESET_FLAGS  = 4;           // fab_clk edges from the fab_rst_n release to fab_err showing the flags
   localparam real    FAB_RESET    = 25.0;        // shortest fab_rst_n, in ns
   localparam int     READY_BOUND  = 8;           // fab_clk cycles from the later reset release to fab_ready
   localparam int     FLAG_WAIT    = 400;         // fab_clk cycles allowed for a packet's flag
   localparam int     BUILD_BITS   = 172800;      // channel bits of the workload TTI
   localparam int     SAMPLE_DELAY = 6;           // cycles from a carrier tick to its sample
   localparam longint ABORT_LEAD   = 550;         // cycles from the late bursts to the switch point
+  localparam longint BEAT         = 125;         // clk cycles after which both clocks' edges repeat at 9.3 ns
+  localparam int     CLEAR_EDGES  = 2;           // fab_clk edges from the set-cycle clear to the one after the switch point
+  localparam longint SUBFRAME_4   = 35840;       // first chip of subframe 4
+  localparam longint TTI_7        = 58880;       // first chip of TTI 7, where the uncommitted run ends
+  localparam real    SWITCH_RESET = 400.0;       // ns of fab_rst_n held across a switch point
   localparam int     LANES        = hstx_pkg::LANES;
 
   // PACKET TYPES AND FLAGS
@@ -110,6 +118,10 @@
   int     fab_resets    = 0;
   int     ready_worst   = -1;
   longint build_cycles  = -1;
+  int     switch_checks = 0;                       // switch points judged for the overrun flag
+  int     switch_sets   = 0;                       // of them, those that must raise it
+  int     switch_first  = -1;                      // fab_clk edges to the overrun, fewest
+  int     switch_last   = -1;                      // and most
 
   // A run ends soon after its first error, except for one that leaves the later checks sound.
   function automatic void error(string text, bit stop_soon = 1'b1);
@@ -336,6 +348,7 @@
   logic [3:0] flags_reported  = 4'h0;
   longint     flag_judge_from = 64'h7fff_ffff_ffff_ffff;
   longint     ready_low_until = 0;      // fab_ready must be low up to this fab_clk edge
+  real        fab_release     = 0.0;    // time of the last fab_rst_n release
 
   // An unexpected flag is reported once for each time it rises.
   function automatic void watch_flags();
@@ -442,8 +455,8 @@
     string summary = $sformatf("%0d samples of %0d chips checked, latency %0d cycles", span_checked, span_chips, lat_ref);
     if (finished) return;
     finished = 1'b1;
-    $display("BENCH counts: %0d samples checked (%0d nonzero, %0d wrong), %0d fabric words, %0d flag checks, %0d clk resets, %0d fab resets",
-             smp_checked, smp_nonzero, smp_wrong, words_sent, flag_checks, clk_resets, fab_resets);
+    $display("BENCH counts: %0d samples checked (%0d nonzero, %0d wrong), %0d fabric words, %0d flag checks, %0d switch points judged (%0d with overrun due), %0d clk resets, %0d fab resets",
+             smp_checked, smp_nonzero, smp_wrong, words_sent, flag_checks, switch_checks, switch_sets, clk_resets, fab_resets);
     if (ready_worst >= 0)
       $display("BENCH note: fab_ready rose at most %0d fab_clk edges after the later reset release (bound %0d)",
                ready_worst, READY_BOUND);
@@ -452,6 +465,10 @@
       $display("FIGURE latency_min_cycles %0d", lat_min);
     end
     if (build_cycles >= 0) summary = {summary, $sformatf(", build %0d cycles", build_cycles)};
+    if (switch_checks > 0)
+      summary = {summary, $sformatf(", %0d switch points judged (%0d with overrun due)", switch_checks, switch_sets)};
+    if (switch_last >= 0)
+      summary = {summary, $sformatf(", overrun at fab_clk edge %0d to %0d after its register edge", switch_first, switch_last)};
     if (err_count == 0) begin
       $display("BENCH summary: %s: %s", test, summary);
       $display("BENCH PASS");
@@ -555,11 +572,11 @@
   endtask
 
   // Sends what is queued and lets it cross the FIFO and the flag synchronizers.
-  task automatic check_flags(logic [3:0] value, string what);
+  task automatic check_flags(logic [3:0] value, string what, bit stop_soon = 1'b1);
     flag_checks++;
     wait_sent();
     wait_fab(16);
-    if (fab_err !== value) error($sformatf("%s: fab_err %b, expected %b", what, fab_err, value));
+    if (fab_err !== value) error($sformatf("%s: fab_err %b, expected %b", what, fab_err, value), stop_soon);
   endtask
 
   // Sends what is queued and waits for the flag it must raise; the others must then read 'others'.
@@ -584,10 +601,130 @@
     clear_flags(4'h2, what);
   endtask
 
+  // SWITCH POINTS
+  // TTI 0 is subframe 0 of the first frame after t0.
+  function automatic longint switch_edge(int tti);
+    return t0 + FIRST_TTI + tti * TTI_CYCLES - LEAD_CYCLES;
+  endfunction
+
+  function automatic longint window_edge(int tti);
+    return t0 + FIRST_TTI + (tti - 1) * TTI_CYCLES + TABLE_CLEAR;
+  endfunction
+
+  function automatic real edge_time(longint rise);
+    return rise * clk_period - clk_period / 2.0;
+  endfunction
+
+  function automatic real fab_edge_after(real t);
+    real first = FAB_OFFSET + FAB_PERIOD / 2.0;
+    return first + FAB_PERIOD * ($floor((t - first) / FAB_PERIOD) + 1.0);
+  endfunction
+
+  // Rising fab_clk edges after t_from, up to and including t_to. An edge at t_from itself does
+  // not count, because the synchronizer samples the flag register's old value there.
+  function automatic int fab_edges(real t_from, real t_to);
+    real first = FAB_OFFSET + FAB_PERIOD / 2.0;
+    return int'($floor((t_to - first) / FAB_PERIOD + 1.0e-6) - $floor((t_from - first) / FAB_PERIOD + 1.0e-6));
+  endfunction
+
+  // A TTI left with descriptors and no commit raises the overrun flag at its switch point. The
+  // flag register takes it at the clk edge that ends the switch-point cycle, and fab_err must
+  // change at fab_clk edge FLAG_FIRST to FLAG_LAST after that edge. A missing or mistimed flag
+  // leaves the later checks sound, so the run goes on and shows every TTI that lacks it.
+  task automatic switch_overrun(int tti, string what);
+    longint rise     = switch_edge(tti);
+    real    t_switch = edge_time(rise);
+    real    t_set    = edge_time(rise + 1);
+    int     edges    = -1;
+    switch_checks++;
+    switch_sets++;
+    if (cyc >= rise) begin
+      error({what, ": the bench reached the switch point late"});
+      return;
+    end
+    wait_edge(rise);
+    flags_allowed[FLAG_OVERRUN] = 1'b1;
+    while (edges < 0 && $realtime < t_switch + (FLAG_SYNC + 4) * FAB_PERIOD) begin
+      @(negedge fab_clk);
+      if (fab_err[FLAG_OVERRUN] === 1'b1) edges = fab_edges(t_set, $realtime - FAB_PERIOD / 2.0);
+    end
+    if (edges < 0) begin
+      error($sformatf("%s: no overrun flag %0d fab_clk cycles after the switch point (clk edge %0d)",
+                      what, FLAG_SYNC + 4, rise), 1'b0);
+      return;
+    end
+    $display("BENCH note: %s: overrun at fab_clk edge %0d after clk edge %0d", what, edges, rise + 1);
+    if (switch_first < 0 || edges < switch_first) switch_first = edges;
+    if (edges > switch_last) switch_last = edges;
+    if (edges > FLAG_LAST)
+      error($sformatf("%s: overrun at fab_clk edge %0d after clk edge %0d, later than edge %0d",
+                      what, edges, rise + 1, FLAG_LAST), 1'b0);
+    else if (edges < FLAG_FIRST)
+      error($sformatf("%s: overrun at fab_clk edge %0d after clk edge %0d, sooner than edge %0d",
+                      what, edges, rise + 1, FLAG_FIRST), 1'b0);
+  endtask
+
+  // fab_rst_n held across the switch point of a TTI with descriptors and no commit. fab_err must
+  // read 0000 while the reset is asserted, and show the overrun flag, which the flag register kept,
+  // exactly at fab_clk edge RESET_FLAGS after the release.
+  task automatic switch_in_reset(int tti, string what);
+    longint rise     = switch_edge(tti);
+    int     edges    = 0;
+    bit     shown    = 1'b0;
+    switch_checks++;
+    switch_sets++;
+    if (cyc >= rise - 30) begin
+      error({what, ": the bench reached the switch point late"});
+      return;
+    end
+    wait_edge(rise - 20);
+    to_fab_edge();
+    step($sformatf("fab_rst_n %0d clk cycles before the switch point of TTI %0d, held %0.0f ns", rise - cyc, tti, SWITCH_RESET));
+    flags_allowed[FLAG_OVERRUN] = 1'b1;
+    fork
+      pulse_resets(1'b0, 1'b1, 0.0, SWITCH_RESET);
+      begin
+        @(negedge fab_clk);
+        while (fab_rst_n === 1'b0) begin
+          if (fab_err !== 4'h0) error($sformatf("%s: fab_err %b while fab_rst_n is asserted", what, fab_err), 1'b0);
+          @(negedge fab_clk);
+        end
+        if (fab_release <= edge_time(rise + 1))
+          error({what, ": fab_rst_n was released before the switch point"});
+        while (!shown && edges < RESET_FLAGS + 8) begin
+          edges = fab_edges(fab_release, $realtime - FAB_PERIOD / 2.0);
+          if (edges < RESET_FLAGS && fab_err !== 4'h0)
+            error($sformatf("%s: fab_err %b at fab_clk edge %0d after the release, sooner than edge %0d",
+                            what, fab_err, edges, RESET_FLAGS), 1'b0);
+          if (fab_err === 4'h1) shown = 1'b1;
+          else @(negedge fab_clk);
+        end
+        if (!shown)
+          error($sformatf("%s: no overrun flag %0d fab_clk edges after the release", what, edges), 1'b0);
+        else if (edges > RESET_FLAGS)
+          error($sformatf("%s: overrun at fab_clk edge %0d after the release, later than edge %0d",
+                          what, edges, RESET_FLAGS), 1'b0);
+        else if (edges == RESET_FLAGS)
+          $display("BENCH note: %s: overrun at fab_clk edge %0d after the release", what, edges);
+      end
+    join
+  endtask
+
+  task automatic switch_quiet(int tti, string what);
+    switch_checks++;
+    if (cyc >= switch_edge(tti)) begin
+      error({what, ": the bench reached the switch point late"});
+      return;
+    end
+    wait_edge(switch_edge(tti));
+    check_flags(4'h0, what);
+  endtask
+
   // TIMING
-  task automatic start_timing(int lead);
+  task automatic start_timing(int lead, longint beat = 1);
     @(negedge clk);
     t0         = cyc + lead;
+    t0        += (beat - t0 % beat) % beat;
     strobes_on = 1'b1;
   endtask
 
@@ -632,6 +769,7 @@
       if (fab_side) begin
         delay_to(t_fab);
         fab_rst_n = 1'b1;
+        fab_release = $realtime;
         foreach (restart_words[i]) push(restart_words[i]);
         restart_words.delete();
       end
@@ -1259,6 +1397,11 @@
     check_flags(4'h4, "misplaced tm_tti");
     clear_flags(4'h4, "misplaced tm_tti");
 
+    // subframe 1 reaches its switch point with descriptors and no commit
+    switch_overrun(1, "subframe 1 described and not committed");
+    check_flags(4'h1, "subframe 1 at its switch point", 1'b0);
+    clear_flags(4'h1, "subframe 1 at its switch point");
+
     // the commit of subframe 1 after its switch point changes nothing
     wait_edge(t0 + switch_1 + 200);
     push(header(PKT_COMMIT, 0, 1));
@@ -1294,6 +1437,131 @@
     end_of_span(28160);
   endtask
 
+  // RUN: TTIS WITHOUT THEIR COMMIT
+  // Carrier 1 and its user 0, as in the small case, for one TTI.
+  function automatic void describe(int subframe, longint not_before);
+    push(header(PKT_CARRIER, 3, subframe, 1, 0, 0, 0, 301), not_before);
+    repeat (3) push(DECOY_GAINS);
+    push(header(PKT_USER, 1, subframe, 1, 0));
+    push(DECOY_USER);
+  endfunction
+
+  function automatic void describe_carriers(int subframe, longint not_before);
+    push(header(PKT_CARRIER, 3, subframe, 1, 0, 0, 0, 301), not_before);
+    repeat (3) push(DECOY_GAINS);
+    push(header(PKT_CARRIER, 3, subframe, 2, 0, 0, 0, 302));
+    repeat (3) push(DECOY_GAINS);
+  endfunction
+
+  // Descriptors that the table refuses: two carriers of the wrong length and a user before its carrier.
+  function automatic void describe_refused(int subframe, longint not_before);
+    push(header(PKT_CARRIER, 2, subframe, 1, 0, 0, 0, 301), not_before);
+    repeat (2) push(DECOY_GAINS);
+    push(header(PKT_USER, 1, subframe, 1, 0));
+    push(DECOY_USER);
+    push(header(PKT_CARRIER, 4, subframe, 2, 0, 0, 0, 302));
+    repeat (4) push(DECOY_GAINS);
+  endfunction
+
+  task automatic run_uncommitted();
+    longint lead;
+    real    t_switch;
+    real    t_take;
+    int     tag;
+    power_on(BOTH_LONG);
+    load_case("small", 0);
+    if (case_chips == 0) return;
+    watchdog = 28 * (5120 + SUBFRAME_4) + 400000;
+
+    // rst_n just before the switch point of a described TTI leaves no table and no timing
+    start_timing(16);
+    describe(0, t0 + 4);
+    check_flags(4'h0, "descriptors of subframe 0 before rst_n");
+    wait_edge(switch_edge(0) - 6);
+    to_fab_edge();
+    lead = switch_edge(0) - cyc;
+    step($sformatf("rst_n %0d clk cycles before the switch point of subframe 0", lead));
+    if (lead < 1) error("rst_n came after the switch point");
+    pulse_resets(1'b1, 1'b0, rst_shortest, 0.0);
+    switch_checks++;
+    wait_edge(switch_edge(0) + 64);
+    check_flags(4'h0, "switch point of subframe 0 after rst_n");
+
+    // The timing starts again on a fixed phase of fab_clk, so that the clear of subframe 4
+    // meets the same fab_clk edge in every run.
+    start_timing(16, BEAT);
+    watchdog = t0 + 28 * TTI_7 + 200000;
+    set_source(0, 0, case_chips, 4'hf, case_chips);
+    span_chips = TTI_7;
+
+    // subframe 0: the small case, committed and built
+    send_group(0, 1'b0);
+    switch_quiet(0, "subframe 0 with its commit");
+
+    // subframe 1: no commit, then a late one on the flag that the switch point set
+    describe(1, window_edge(1) + 64);
+    check_flags(4'h0, "descriptors of subframe 1");
+    switch_overrun(1, "subframe 1 without its commit");
+    wait_edge(switch_edge(1) + 200);
+    check_flags(4'h1, "subframe 1 before its late commit", 1'b0);
+    push(header(PKT_COMMIT, 0, 1));
+    check_flags(4'h1, "late commit of subframe 1 on the flag already set", 1'b0);
+    clear_flags(4'h1, "subframe 1");
+
+    // subframe 2: no descriptor and no commit
+    switch_quiet(2, "subframe 2 with no descriptor and no commit");
+
+    // subframe 3: fab_rst_n just before the switch point keeps the table
+    describe(3, window_edge(3) + 64);
+    check_flags(4'h0, "descriptors of subframe 3");
+    wait_edge(switch_edge(3) - 40);
+    to_fab_edge();
+    step($sformatf("fab_rst_n %0d clk cycles before the switch point of subframe 3", switch_edge(3) - cyc));
+    pulse_resets(1'b0, 1'b1, 0.0, FAB_RESET);
+    switch_overrun(3, "subframe 3 without its commit, after fab_rst_n");
+    check_flags(4'h1, "subframe 3 after its switch point", 1'b0);
+    clear_flags(4'h1, "subframe 3");
+
+    // subframe 4: a clear of the overrun flag in the cycle that sets it
+    // The clear is taken 24.5 ns before the switch point. A clear taken at the next fab_clk edge,
+    // 12.0 ns before it, comes after the set and wins; exactly one clk edge lies between the two.
+    // Move CLEAR_EDGES only after a new sweep.
+    describe(4, window_edge(4) + 64);
+    check_flags(4'h0, "descriptors of subframe 4");
+    t_switch = edge_time(switch_edge(4));
+    t_take   = fab_edge_after(t_switch) - CLEAR_EDGES * FAB_PERIOD;
+    tag      = new_tag();
+    wait_edge(switch_edge(4) - 16);
+    delay_to(t_take - 10.0);
+    push(header(PKT_CLEAR, 0, 0, 0, 0, 0, 0, 1), 0, tag);
+    switch_overrun(4, "subframe 4 without its commit, with a clear in the set cycle");
+    if (!tag_done[tag] || tag_time[tag] < t_take - 0.01 || tag_time[tag] > t_take + 0.01)
+      error($sformatf("the clear of subframe 4 was not taken at %0.2f ns", t_take));
+    check_flags(4'h1, "subframe 4 after the clear in its set cycle", 1'b0);
+    clear_flags(4'h1, "subframe 4");
+
+    // TTI 5: carrier descriptors alone
+    describe_carriers(0, window_edge(5) + 64);
+    check_flags(4'h0, "carrier descriptors of TTI 5");
+    switch_overrun(5, "TTI 5 with carrier descriptors alone");
+    check_flags(4'h1, "TTI 5 after its switch point", 1'b0);
+    clear_flags(4'h1, "TTI 5");
+
+    // TTI 6: every descriptor refused, so the table is empty at the switch point
+    describe_refused(1, window_edge(6) + 64);
+    expect_flag(FLAG_MALFORMED, "refused descriptors of TTI 6");
+    clear_flags(4'h2, "refused descriptors of TTI 6");
+    switch_quiet(6, "TTI 6 with every descriptor refused");
+
+    // TTI 7: fab_rst_n held across the switch point
+    describe(2, window_edge(7) + 64);
+    check_flags(4'h0, "descriptors of TTI 7");
+    switch_in_reset(7, "TTI 7 with fab_rst_n across its switch point");
+    check_flags(4'h1, "TTI 7 after fab_rst_n", 1'b0);
+    clear_flags(4'h1, "TTI 7");
+    end_of_span(TTI_7);
+  endtask
+
   // MAIN
   initial begin : main
     foreach (tag_done[i]) tag_done[i] = 1'b0;
@@ -1328,6 +1596,7 @@
       "reset_fab":  run_reset_fab();
       "reset_both": run_reset_both();
       "errors":     run_errors();
+      "uncommitted": run_uncommitted();
       default:      error($sformatf("unknown test %s", test));
     endcase
 
