--- a/tb/hebe_rcu_tb.sv
+++ b/tb/hebe_rcu_tb.sv
@@ -154,6 +154,7 @@
   localparam int WALK_LIMIT = 40;
   localparam int RECOVERY_LIMIT = 5;
   localparam real APB_DRIVE_NS = 2.5;
+  localparam real APB_PERIOD_NS = 10.0;
   localparam logic [31:0] ID_VALUE = 32'h4852_4355;
 
   localparam logic [11:0] ADDR_ID      = 12'h000;
@@ -469,6 +470,24 @@
   logic [7:0]   trap_seq_last;
   logic [4:0]   trap_cause_last;
   bit           renames_exact;
+  bit           single_commit;
+
+  // CTRL write on its way to the core, applied at its edge w
+  int           ctrl_write_at;
+  bit           ctrl_write_single;
+  real          ctrl_write_edge_ns;
+  int           ctrl_write_cycle;
+  real          last_clk_edge_ns;
+
+  // Stores seen, and cycles whose commit SINGLE_COMMIT cut to one op
+  logic [3:0]   stc_seen [64];
+  bit           stc_single [8];
+
+  // Commit meter over a window of commit cycles
+  int           meter_from;
+  int           meter_to;
+  int           meter_commits;
+  int           meter_misses;
 
   // Totals and figures
   longint       total_commits;
@@ -576,6 +595,8 @@
     trap_seq_last = '0;
     trap_cause_last = '0;
     renames_exact = 1'b1;
+    single_commit = 1'b0;
+    for (int i = 0; i < 8; i++) stc_single[i] = 1'b0;
     dec_offer = 1'b0;
     dec_offer_scripted = 1'b0;
     first_tag_seen = -1;
@@ -867,7 +888,8 @@
     seen_trap_seq = sq_trap_seq;
   endfunction
 
-  // Commit the longest run of done ops at the commit pointer
+  // Commit the longest run of done ops at the commit pointer, cut to its
+  // first op while SINGLE_COMMIT is set
   function automatic void commit_cycle(input int n);
     logic [3:0]  slots;
     logic [31:0] seqs;
@@ -875,7 +897,7 @@
     slots = '0;
     seqs = '0;
     if (!commit_blocked) begin
-      for (int j = 0; j < 4; j++) begin
+      for (int j = 0; j < (single_commit ? 1 : 4); j++) begin
         s = commit_ptr;
         if (!op_live[s] || op_done_at[s] < 0 || op_done_at[s] > n || op_exc[s]) break;
         op_live[s] = 1'b0;
@@ -900,6 +922,23 @@
     end
     stc_expect_valid[(n + 2) % 8] = slots;
     stc_expect_seq[(n + 2) % 8] = seqs;
+    stc_single[(n + 2) % 8] = single_commit;
+  endfunction
+
+  function automatic bit oldest_done(input int n);
+    return op_live[commit_ptr] && op_done_at[commit_ptr] >= 0 && op_done_at[commit_ptr] <= n &&
+           !op_exc[commit_ptr] && !commit_blocked;
+  endfunction
+
+  // Edge w of a CTRL write is the fourth clk edge after the apb_pclk edge that
+  // ends its first access cycle, which is now. A clk edge at this same instant
+  // does not count, whether or not core_step has already run for it.
+  function automatic void ctrl_write_reaches(input bit single);
+    int edges_before;
+    edges_before = int'($floor(($realtime - last_clk_edge_ns) / period_ns + 0.0001));
+    ctrl_write_at = cycle + edges_before + 4;
+    ctrl_write_single = single;
+    ctrl_write_edge_ns = -1.0;
   endfunction
 
   // Window check of the reports captured at the last edge
@@ -1018,6 +1057,16 @@
     quiet = !rst_n || (reset_release_age >= 0 && reset_release_age <= 2);
     if (rst_n && quiet && reset_low_length >= 3) check_reset_outputs(reset_release_age <= 1);
 
+    // Apply a CTRL write at its edge w, unless the core is in reset
+    if (ctrl_write_at >= 0 && n >= ctrl_write_at) begin
+      if (!quiet) begin
+        single_commit = ctrl_write_single;
+        ctrl_write_edge_ns = last_clk_edge_ns;
+        ctrl_write_cycle = n;
+      end
+      ctrl_write_at = -1;
+    end
+
     if (!quiet) begin
       // Squash expected in this cycle
       kind = SQUASH_NONE;
@@ -1135,12 +1184,17 @@
       end
 
       // Store commit
-      if (stc_valid != stc_expect_valid[n % 8])
+      stc_seen[n % 64] = stc_valid;
+      if (stc_single[n % 8] && stc_valid[3:1] != 0)
+        fail($sformatf("stc_valid %b: more than one op committed in cycle %0d with SINGLE_COMMIT set", stc_valid, n - 2));
+      else if (stc_valid != stc_expect_valid[n % 8])
         fail($sformatf("stc_valid %b, expected %b", stc_valid, stc_expect_valid[n % 8]));
       for (int j = 0; j < 4; j++)
         if (stc_expect_valid[n % 8][j] && stc_valid[j] && stc_seq[j * 8 +: 8] != stc_expect_seq[n % 8][j * 8 +: 8])
           fail($sformatf("stc_seq slot %0d %0d, expected %0d", j, stc_seq[j * 8 +: 8], stc_expect_seq[n % 8][j * 8 +: 8]));
       stc_expect_valid[n % 8] = '0;
+      stc_single[n % 8] = 1'b0;
+      if (n - 2 >= meter_from && n - 2 < meter_to) meter_commits += $countones(stc_valid);
 
       // Reports of the last cycle, exception detection, commit
       take_reports(n);
@@ -1159,6 +1213,7 @@
         walk_open = 1'b1;
         walk_start = n;
       end
+      if (n >= meter_from && n < meter_to && !oldest_done(n)) meter_misses++;
       commit_cycle(n);
     end
 
@@ -1296,6 +1351,7 @@
     cmp_mispredict <= #(drive_ns) next_cmp_mispredict;
     cmp_ckpt <= #(drive_ns) next_cmp_ckpt;
 
+    last_clk_edge_ns = $realtime;
     cycle = n + 1;
     ->tick;
   end
@@ -1370,6 +1426,8 @@
       apb_state = 2;
       apb_waits = 0;
     end else if (apb_state == 2) begin
+      if (apb_waits == 0 && apb_request_write && apb_request_addr == ADDR_CTRL)
+        ctrl_write_reaches(apb_request_wdata[2]);
       if (apb_pready) begin
         apb_reply_done = 1'b1;
         apb_reply_rdata = apb_prdata;
@@ -1399,6 +1457,15 @@
       else if (apb_request_check == 2 && apb_reply_error != apb_request_want[0])
         fail($sformatf("%s: write to %h ended with apb_pslverr %0d, expected %0d", apb_request_what,
                        apb_request_addr, apb_reply_error, apb_request_want[0]));
+
+      // Check that edge w came two apb_pclk cycles or more before the last cycle of the write
+      if (apb_request_write && apb_request_addr == ADDR_CTRL && apb_reply_done && !apb_reply_error) begin
+        if (ctrl_write_at >= 0)
+          fail("apb_pready ended a CTRL write before its edge w");
+        else if (ctrl_write_edge_ns > $realtime - 3.0 * APB_PERIOD_NS)
+          fail($sformatf("apb_pready ended a CTRL write %0.3f ns after its edge w, expected %0.0f ns at least",
+                         $realtime - ctrl_write_edge_ns, 3.0 * APB_PERIOD_NS));
+      end
       apb_request = 1'b0;
       apb_reply = 1'b1;
     end else if (apb_state == 0 && apb_request && !apb_reply && ((apb_presetn && apb_reset_left == 0) || releasing)) begin
@@ -1621,12 +1688,12 @@
   task automatic set_hold(input bit on);
     if (on) begin
       hold_active = 1'b1;
-      write_check(ADDR_CTRL, {30'd0, count_en, 1'b1}, 1'b0, "CTRL.HOLD set");
+      write_check(ADDR_CTRL, {29'd0, single_commit, count_en, 1'b1}, 1'b0, "CTRL.HOLD set");
       cycles(4);
       hold_sure = 1'b1;
     end else begin
       hold_sure = 1'b0;
-      write_check(ADDR_CTRL, {30'd0, count_en, 1'b0}, 1'b0, "CTRL.HOLD clear");
+      write_check(ADDR_CTRL, {29'd0, single_commit, count_en, 1'b0}, 1'b0, "CTRL.HOLD clear");
       cycles(8);
       hold_active = 1'b0;
     end
@@ -2205,7 +2272,7 @@
     cycles(80);
     if (dec_transfers != transfers_before) fail("groups taken while HOLD is set");
     apb_read(ADDR_CTRL, data, error);
-    if (error || data[1:0] != 2'b11) fail($sformatf("CTRL reads %h with HOLD set", data));
+    if (error || data[2:0] != 3'b011) fail($sformatf("CTRL reads %h with HOLD set", data));
     set_hold(1'b0);
     cycles(60);
     drain();
@@ -2258,7 +2325,7 @@
     if (first_tag_seen != 64) fail($sformatf("%s: first tag after reset %0d, expected 64", what, first_tag_seen));
     cycles(10);
     drain();
-    read_check(ADDR_CTRL, 32'h2, 32'h3, {what, ": CTRL after reset"});
+    read_check(ADDR_CTRL, 32'h2, 32'h7, {what, ": CTRL after reset"});
     check_idle_registers(1'b1);
     check_counters(what);
   endtask
@@ -2364,7 +2431,7 @@
       cycles(8);
       apb_read(ADDR_CTRL, data, read_error);
       if (read_error) fail("CTRL read after a short reset ended with apb_pslverr");
-      if (error && data[1:0] != 2'b10)
+      if (error && data[2:0] != 3'b010)
         fail($sformatf("phase %0d: CTRL write ended with apb_pslverr but took effect (%h)", phase, data));
       $display("core_reset: short reset at phase %0d, write error %0d, CTRL %h", phase, error, data);
       count_en = data[1];
@@ -2385,7 +2452,7 @@
     check_counters("core_reset");
   endtask
 
-  task automatic apb_reset_pulse(input int phase, input int length, input logic [1:0] ctrl);
+  task automatic apb_reset_pulse(input int phase, input int length, input logic [2:0] ctrl);
     logic [31:0] data;
     bit          error;
     bit          done;
@@ -2401,7 +2468,7 @@
 
     // Access in the first APB cycle after the reset ends
     apb_access(1'b0, ADDR_CTRL, 32'h0, data, error, done);
-    if (!done || error || data[1:0] != ctrl)
+    if (!done || error || data[2:0] != ctrl)
       fail($sformatf("phase %0d: first read after APB reset gave %h, error %0d", phase, data, error));
   endtask
 
@@ -2422,11 +2489,11 @@
     for (int phase = 0; phase < 8; phase++) begin
       $display("apb_reset: pulse at phase %0d", phase);
       @(posedge apb_pclk);
-      apb_reset_pulse(phase, 2 + phase % 3, 2'b00);
+      apb_reset_pulse(phase, 2 + phase % 3, 3'b000);
       cycles(20);
     end
     drain();
-    read_check(ADDR_CTRL, 32'h0, 32'h3, "CTRL kept over APB resets");
+    read_check(ADDR_CTRL, 32'h0, 32'h7, "CTRL kept over APB resets");
     read_check(ADDR_COMMITS, commits, 32'hffff_ffff, "COMMITS frozen with COUNT_EN clear");
     write_check(ADDR_CTRL, 32'h2, 1'b0, "CTRL counters on");
     count_en = 1'b1;
@@ -2450,7 +2517,7 @@
 
     $display("apb: reset values");
     read_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
-    read_check(ADDR_CTRL, 32'h2, 32'h3, "CTRL reset");
+    read_check(ADDR_CTRL, 32'h2, 32'h7, "CTRL reset");
     read_check(ADDR_STATUS, 32'h100, 32'h301, "STATUS reset");
     read_check(ADDR_FREE, 32'd192, 32'h1ff, "FREE reset");
     read_check(ADDR_WINDOW, 32'h0, 32'h007f_0000, "WINDOW reset");
@@ -2473,9 +2540,9 @@
     foreach (unmapped[k]) begin
       apb_read(unmapped[k], data, error);
       if (!error) fail($sformatf("read of unmapped %h ended without apb_pslverr", unmapped[k]));
-      write_check(unmapped[k], 32'h3, 1'b1, "write to unmapped address");
+      write_check(unmapped[k], 32'h7, 1'b1, "write to unmapped address");
     end
-    read_check(ADDR_CTRL, 32'h2, 32'h3, "CTRL after unmapped writes");
+    read_check(ADDR_CTRL, 32'h2, 32'h7, "CTRL after unmapped writes");
 
     $display("apb: counters count ops exactly");
     stream_knobs();
@@ -2816,7 +2883,7 @@
       end
       if (epoch == apb_reset_epoch) begin
         $display("random: APB reset");
-        apb_reset_pulse(6, 2, 2'b10);
+        apb_reset_pulse(6, 2, 3'b010);
       end
       if (epoch == reset_epoch) begin
         $display("random: core reset");
@@ -2830,6 +2897,313 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Single commit
+
+  // Every op a store, so that stc_* shows every commit
+  task automatic store_stream();
+    stream_knobs();
+    dec_store_percent = 100;
+    report_latency_min = 2;
+    report_latency_max = 2;
+  endtask
+
+  // Count the commits of the next cycles on stc_*, and the cycles whose oldest op was not done
+  task automatic meter(input int span, output int commits, output int misses);
+    meter_commits = 0;
+    meter_misses = 0;
+    meter_from = cycle + 1;
+    meter_to = meter_from + span;
+    while (cycle < meter_to + 3) @(tick);
+    commits = meter_commits;
+    misses = meter_misses;
+    meter_from = -1;
+    meter_to = -1;
+  endtask
+
+  task automatic check_rate(input string what, input int span, input int per_cycle);
+    int commits;
+    int misses;
+    meter(span, commits, misses);
+    $display("single_commit: %s, %0.3f commits per cycle over %0d cycles", what, real'(commits) / real'(span), span);
+    if (commits != per_cycle * span)
+      fail($sformatf("%s: %0d commits in %0d cycles, expected %0d", what, commits, span, per_cycle * span));
+  endtask
+
+  function automatic logic [31:0] ctrl_value(input bit single);
+    return {29'd0, single, count_en, 1'b0};
+  endfunction
+
+  // Write SINGLE_COMMIT and check that the model took it at the write's edge w
+  task automatic write_single_commit(input bit single, input string what);
+    int at;
+    at = cycle;
+    write_check(ADDR_CTRL, ctrl_value(single), 1'b0, what);
+    if (single_commit != single || ctrl_write_cycle < at)
+      fail($sformatf("%s: the write never reached the model", what));
+  endtask
+
+  // Stores on stc_* just after edge w of the last CTRL write
+  task automatic check_edge_stores(input logic [3:0] after_w, input logic [3:0] after_next);
+    int w;
+    w = ctrl_write_cycle;
+    while (cycle <= w + 2) @(tick);
+    $display("single_commit: edge w at cycle %0d, stc_valid %b in cycle w+1 and %b in cycle w+2",
+             w, stc_seen[(w + 1) % 64], stc_seen[(w + 2) % 64]);
+    if (stc_seen[(w + 1) % 64] != after_w || stc_seen[(w + 2) % 64] != after_next)
+      fail($sformatf("stc_valid %b and %b around edge w, expected %b and %b", stc_seen[(w + 1) % 64],
+                     stc_seen[(w + 2) % 64], after_w, after_next));
+  endtask
+
+  // Post a CTRL write 1 ns after an apb_pclk edge. Its access phase then
+  // starts two edges later, and its edge w is the fourth clk edge after the
+  // third apb_pclk edge.
+  task automatic post_single_commit(input bit single, input string what, output int w);
+    real first_access_end_ns;
+    @(posedge apb_pclk);
+    #1;
+    apb_post(1'b1, ADDR_CTRL, ctrl_value(single), 2, '0, '1, what);
+    first_access_end_ns = $realtime - 1.0 + 3.0 * APB_PERIOD_NS;
+    w = cycle + int'($floor((first_access_end_ns - last_clk_edge_ns) / period_ns + 0.0001)) + 4;
+  endtask
+
+  task automatic end_posted(input bit single, input int w, input string what);
+    wait (apb_reply);
+    if (single_commit != single || ctrl_write_cycle != w)
+      fail($sformatf("%s: write reached the model in cycle %0d, expected %0d", what, ctrl_write_cycle, w));
+  endtask
+
+  function automatic group_t store_group();
+    group_t g;
+    g = plain_group(4'hf);
+    g.store = 4'hf;
+    return g;
+  endfunction
+
+  // Branch in lane, every op of the two groups done in one cycle
+  task automatic single_mispredict(input int lane);
+    group_t     g;
+    logic [7:0] base;
+    int         count_before;
+    quiesce();
+    base = alloc_ptr;
+    g = store_group();
+    g.branch[lane] = 1'b1;
+    send(g);
+    send(store_group());
+    wait_taken();
+    count_before = total_squashes;
+    for (int k = 0; k < 8; k++) report_at(base + 8'(k), cycle + 2, 1'b0, k == lane, -1);
+    wait_squashes(count_before + 1);
+    send(store_group());
+    wait_taken();
+    release_all(2);
+  endtask
+
+  // Fault behind older ops that are done in the same cycle
+  task automatic single_fault(input int older);
+    logic [7:0] base;
+    int         count_before;
+    quiesce();
+    base = alloc_ptr;
+    send(store_group());
+    send(store_group());
+    wait_taken();
+    count_before = total_exceptions;
+    for (int k = 0; k < 8; k++) report_at(base + 8'(k), cycle + 2, k == older, 1'b0, -1);
+    queue_cause[base + 8'(older)] = 5'($urandom_range(31, 1));
+    wait_exceptions(count_before + 1);
+    wait_ready();
+    send(store_group());
+    wait_taken();
+    release_all(2);
+  endtask
+
+  // Change the bit at edge w of a mispredict recovery whose report is in
+  // cycle w - offset. Op 9 is the branch, and every op is done in cycle w - offset + 2.
+  task automatic change_in_recovery(input bit single, input int offset);
+    group_t     g;
+    logic [7:0] base;
+    int         count_before;
+    int         w;
+    quiesce();
+    base = alloc_ptr;
+    send(store_group());
+    send(store_group());
+    g = store_group();
+    g.branch[1] = 1'b1;
+    send(g);
+    wait_taken();
+    post_single_commit(single, "CTRL write in a recovery", w);
+    if (w - offset <= cycle) fail("bench: CTRL write posted too late for the recovery");
+    count_before = total_squashes;
+    for (int k = 0; k < 12; k++) report_at(base + 8'(k), w - offset, 1'b0, k == 9, -1);
+    end_posted(single, w, "CTRL write in a recovery");
+    if (total_squashes != count_before + 1) fail("mispredict not taken around the CTRL write");
+    send(store_group());
+    wait_taken();
+    release_all(2);
+  endtask
+
+  // Change the bit at edge w of an exception walk over 38 ops. Op 2 faults,
+  // and the squash is in cycle w - 3.
+  task automatic change_in_walk(input bit single);
+    logic [7:0] base;
+    int         count_before;
+    int         w;
+    quiesce();
+    base = alloc_ptr;
+    for (int k = 0; k < 10; k++) send(store_group());
+    wait_taken();
+    post_single_commit(single, "CTRL write in a walk", w);
+    if (w - 8 <= cycle) fail("bench: CTRL write posted too late for the walk");
+    count_before = total_exceptions;
+    for (int k = 0; k < 40; k++) report_at(base + 8'(k), w - 8, k == 2, 1'b0, -1);
+    queue_cause[base + 8'd2] = 5'($urandom_range(31, 1));
+    end_posted(single, w, "CTRL write in a walk");
+    if (total_exceptions != count_before + 1) fail("exception not taken around the CTRL write");
+    wait_ready();
+    for (int k = 0; k < 3; k++) send(store_group());
+    wait_taken();
+    release_all(0);
+  endtask
+
+  // CTRL write with apb_presetn falling delay apb_pclk edges after its setup
+  // edge, then a read in the first APB cycle after the reset
+  task automatic ctrl_write_with_apb_reset(input bit single, input int delay, input bit lands);
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    int          resets;
+    bit          want;
+    want = lands ? single : single_commit;
+    @(posedge apb_pclk);
+    #1;
+    resets = apb_resets;
+    apb_post(1'b1, ADDR_CTRL, ctrl_value(single), 0, '0, '0, "");
+    apb_reset_length = 2;
+    apb_reset_delay = delay;
+    wait (apb_reply);
+    wait (apb_resets != resets);
+    if (apb_reply_done) fail("CTRL write ended although apb_presetn fell during it");
+    apb_access(1'b0, ADDR_CTRL, 32'h0, data, error, done);
+    $display("single_commit: CTRL write of %0d with apb_presetn falling %0d edges after setup, CTRL %h after the reset",
+             single, delay, data);
+    if (!done || error || data[2:0] != {want, count_en, 1'b0})
+      fail($sformatf("CTRL reads %h after an abandoned write (error %0d), expected SINGLE_COMMIT %0d", data, error, want));
+    if (single_commit != want) fail("model: abandoned CTRL write placed wrongly");
+  endtask
+
+  task automatic test_single_commit();
+    int commits;
+    int misses;
+    int span;
+    real rate;
+
+    $display("single_commit: CTRL at reset");
+    read_check(ADDR_CTRL, 32'h2, 32'h7, "CTRL reset");
+
+    // Four done stores at the commit pointer in every cycle
+    $display("single_commit: bit set in a four-wide store stream");
+    store_stream();
+    cycles(150);
+    check_rate("bit clear", 50, 4);
+    write_single_commit(1'b1, "CTRL SINGLE_COMMIT set");
+    check_edge_stores(4'b1111, 4'b0001);
+    read_check(ADDR_CTRL, 32'h6, 32'h7, "CTRL with SINGLE_COMMIT set");
+
+    // The window fills while the oldest op is done in every cycle
+    span = 600;
+    meter(span, commits, misses);
+    rate = real'(commits) / real'(span);
+    $display("single_commit: %0d commits in %0d cycles, oldest op not done in %0d", commits, span, misses);
+    $display("FIGURE single_commit_rate %0.3f", rate);
+    if (misses != 0) fail($sformatf("oldest op not done in %0d cycles of the rate window", misses));
+    if (commits != span) fail($sformatf("single-commit rate %0.3f, expected 1.000", rate));
+
+    $display("single_commit: bit cleared with the window full");
+    write_single_commit(1'b0, "CTRL SINGLE_COMMIT clear");
+    check_edge_stores(4'b0001, 4'b1111);
+    read_check(ADDR_CTRL, 32'h2, 32'h7, "CTRL with SINGLE_COMMIT clear");
+    check_rate("bit clear again", 200, 4);
+
+    // Recoveries with the bit set
+    drain();
+    write_single_commit(1'b1, "CTRL SINGLE_COMMIT set at idle");
+    for (int lane = 0; lane < 4; lane++) begin
+      $display("single_commit: mispredict by lane %0d among done ops", lane);
+      single_mispredict(lane);
+    end
+    for (int older = 0; older < 8; older += 3) begin
+      $display("single_commit: fault behind %0d done ops", older);
+      single_fault(older);
+    end
+
+    // Bit changed during a recovery
+    for (int offset = 1; offset <= 3; offset += 2) begin
+      $display("single_commit: bit cleared and set in a mispredict recovery, report in cycle w-%0d", offset);
+      change_in_recovery(1'b0, offset);
+      change_in_recovery(1'b1, offset);
+    end
+    $display("single_commit: bit cleared and set in an exception walk");
+    change_in_walk(1'b0);
+    change_in_walk(1'b1);
+
+    // Random traffic with the bit changing
+    $display("single_commit: mispredicts and faults in a stream, bit toggled");
+    drain();
+    stream_knobs();
+    dec_store_percent = 60;
+    dec_branch_percent = 15;
+    report_latency_max = 10;
+    mispredict_permille = 100;
+    fault_permille = 8;
+    ready_mode = 1;
+    ready_percent = 90;
+    for (int k = 0; k < 6; k++) begin
+      cycles(int'($urandom_range(150, 40)));
+      write_single_commit(!single_commit, "CTRL SINGLE_COMMIT toggle");
+    end
+    cycles(200);
+    drain();
+    check_idle_registers(1'b1);
+    check_counters("single_commit recoveries");
+
+    // An APB reset alone keeps the bit
+    $display("single_commit: APB reset with the bit set");
+    store_stream();
+    cycles(200);
+    apb_reset_pulse(3, 2, 3'b110);
+    read_check(ADDR_CTRL, 32'h6, 32'h7, "CTRL after an APB reset");
+    check_rate("after the APB reset", 100, 1);
+
+    // Writes abandoned by an APB reset land when apb_presetn was high at the
+    // end of their first access cycle
+    $display("single_commit: CTRL writes abandoned by APB resets");
+    ctrl_write_with_apb_reset(1'b0, 1, 1'b0);
+    check_rate("abandoned clear that never reached the core", 50, 1);
+    ctrl_write_with_apb_reset(1'b0, 2, 1'b1);
+    check_rate("abandoned clear that landed", 100, 4);
+    ctrl_write_with_apb_reset(1'b1, 1, 1'b0);
+    check_rate("abandoned set that never reached the core", 50, 4);
+    ctrl_write_with_apb_reset(1'b1, 3, 1'b1);
+    check_rate("abandoned set that landed", 100, 1);
+
+    // A core reset alone clears it
+    $display("single_commit: core reset with the bit set");
+    core_reset_with_apb("single commit");
+    dec_on = 1'b0;
+    wait_taken();
+    check_restart("single commit");
+    store_stream();
+    cycles(100);
+    check_rate("after the core reset", 200, 4);
+    drain();
+    check_idle_registers(1'b1);
+    check_counters("single_commit");
+    $display("single_commit: %0d squashes, %0d exceptions", total_squashes, total_exceptions);
+  endtask
+
+  // ------------------------------------------------------------------
   // Bench start
 
   task automatic bench_init();
@@ -2864,6 +3238,12 @@
     apb_reset_length = 0;
     apb_resets = 0;
     transfers_before = 0;
+    ctrl_write_at = -1;
+    ctrl_write_edge_ns = -1.0;
+    ctrl_write_cycle = -1;
+    last_clk_edge_ns = 0.0;
+    meter_from = -1;
+    meter_to = -1;
     stream_knobs();
     dec_on = 1'b0;
     model_reset();
@@ -2917,8 +3297,27 @@
     end
   end
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload":      test_workload();
+      "mispredict":    test_mispredict();
+      "exception":     test_exception();
+      "full_window":   test_full_window();
+      "stalls":        test_stalls();
+      "storm":         test_storm();
+      "core_reset":    test_core_reset();
+      "apb_reset":     test_apb_reset();
+      "apb":           test_apb();
+      "protocol":      test_protocol();
+      "random":        test_random();
+      "single_commit": test_single_commit();
+      default:         fail({"unknown test ", name});
+    endcase
+  endtask
+
   initial begin
-    real limit_ns;
+    real   limit_ns;
+    string then_name;
     bench_init();
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
@@ -2945,20 +3344,16 @@
     while (reset_countdown > 0 || !rst_n || !apb_presetn) @(tick);
     cycles(6);
 
-    case (test_name)
-      "workload":    test_workload();
-      "mispredict":  test_mispredict();
-      "exception":   test_exception();
-      "full_window": test_full_window();
-      "stalls":      test_stalls();
-      "storm":       test_storm();
-      "core_reset":  test_core_reset();
-      "apb_reset":   test_apb_reset();
-      "apb":         test_apb();
-      "protocol":    test_protocol();
-      "random":      test_random();
-      default:       fail({"unknown test ", test_name});
-    endcase
+    run_test(test_name);
+
+    // A second test in the same run. core_reset and apb_reset run together this
+    // way to leave a run free for single_commit within the twelve. Each checks
+    // one kind of reset alone, and apb_reset starts from the drained window
+    // that core_reset leaves.
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("hebe_rcu_tb: then test %s", then_name);
+      run_test(then_name);
+    end
 
     $display("FIGURE cycles %0d", cycle);
     $display("summary: %0d ops renamed, %0d committed, %0d mispredict squashes, %0d exceptions, %0d core resets",
--- a/design.json
+++ b/design.json
@@ -37,12 +37,12 @@
       "+test=full_window",
       "+test=stalls",
       "+test=storm",
-      "+test=core_reset",
-      "+test=apb_reset",
+      "+test=core_reset +then=apb_reset",
       "+test=apb",
       "+test=protocol",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=single_commit"
     ]
   },
   "spec": "doc/specification.rst",
