--- a/tb/axc_tb.sv
+++ b/tb/axc_tb.sv
@@ -17,6 +17,7 @@
 
   localparam int CANCEL_ENABLE = 1;
   localparam int OVERRIDE = 2;
+  localparam int SWAP_HOLD = 4;
   localparam int START_UPDATE = 1;
   localparam int ARM_SWAP = 2;
 
@@ -254,6 +255,7 @@
     bit          checked = 1'b0;
     bit          correct = 1'b0;
     bit          loop_active = 1'b0;
+    int          hold = 0;           // SWAP_HOLD as the vector may see it
   endclass
 
   function automatic Vector random_vector(bit frame, int gap);
@@ -265,6 +267,10 @@
   endfunction
 
   // REFERENCE PREDICTOR
+  localparam int HOLD_CLEAR = 0;
+  localparam int HOLD_SET = 1;
+  localparam int HOLD_EITHER = 2;
+
   int history [MAX_LAG + 2][4];
   Setting current_setting;
   Setting next_setting;
@@ -273,6 +279,8 @@
   Vector change_vector;
   Vector last_checked;
   bit previous_frame;
+  int previous_hold;
+  int swap_hold = HOLD_CLEAR;
   realtime previous_sent_time;
   int checked_count = 0;
 
@@ -313,10 +321,13 @@
     change_vector = null;
     last_checked = null;
     previous_frame = 1'b0;
+    previous_hold = HOLD_CLEAR;
+    swap_hold = HOLD_CLEAR;
   endfunction
 
   // The next setting may take over at any vector (a CONTROL write) or only
   // after a flagged vector (a swap). Once the deadline has passed, it must.
+  // A flagged vector that sees SWAP_HOLD set swaps nothing.
   function automatic void expect_change(Setting s, bit after_frame);
     next_setting = s;
     change_after_frame = after_frame;
@@ -343,18 +354,20 @@
     bit match_next;
     bit may_change;
     bit must_change;
+    bit held;
     bit match_reference;
     string seen;
 
     predict(current_setting, v.data, soft_now, decision_now, error_now);
     match_now = v.fb_decision == decision_now && v.fb_error == error_now &&
                 v.dm_soft == soft_now && v.dm_decision == decision_now;
-    may_change = next_setting != null && (!change_after_frame || previous_frame);
+    held = next_setting != null && change_after_frame && previous_frame && previous_hold == HOLD_SET;
+    may_change = next_setting != null && (!change_after_frame || previous_frame) && !held;
     must_change = may_change &&
-                  (change_after_frame ? previous_sent_time > change_deadline
+                  (change_after_frame ? previous_sent_time > change_deadline && previous_hold == HOLD_CLEAR
                                       : v.sent_time > change_deadline);
     match_next = 1'b0;
-    if (may_change) begin
+    if (may_change || held) begin
       predict(next_setting, v.data, soft_next, decision_next, error_next);
       match_next = v.fb_decision == decision_next && v.fb_error == error_next &&
                    v.dm_soft == soft_next && v.dm_decision == decision_next;
@@ -380,7 +393,7 @@
       end
     end
 
-    if (match_next && (!match_now || must_change)) begin
+    if (match_next && !held && (!match_now || must_change)) begin
       current_setting = next_setting;
       next_setting = null;
       change_vector = v;
@@ -394,7 +407,10 @@
       push_history(error_now);
     end else begin
       v.correct = 1'b0;
-      if (may_change)
+      if (held && match_next)
+        fail($sformatf("vector %0d (cycle %0d): swapped after the flagged vector of cycle %0d with SWAP_HOLD set, expected the active set %s",
+                       v.index, v.sent, last_checked.sent, show(decision_now, error_now, soft_now)));
+      else if (may_change)
         fail($sformatf("vector %0d (cycle %0d, data %h): seen %s, expected with the old set %s or with the new set %s",
                        v.index, v.sent, v.data, seen, show(decision_now, error_now, soft_now),
                        show(decision_next, error_next, soft_next)));
@@ -419,6 +435,7 @@
     end
     last_checked = v;
     previous_frame = v.frame;
+    previous_hold = v.hold;
     previous_sent_time = v.sent_time;
   endfunction
 
@@ -603,6 +620,7 @@
       smp_data = v.data;
       v.sent = cycle;
       v.sent_time = $realtime;
+      v.hold = swap_hold;
       v.accepted = cycle >= core_ready;
       if (v.accepted) begin
         fb_queue.push_back(v);
@@ -2295,13 +2313,294 @@
     ring_quiet(20);
   endtask
 
+  // SWAP HOLD
+  // A write that changes SWAP_HOLD may or may not hold a flagged vector
+  // accepted before its response, so the tests send none while it is in flight.
+  task automatic control_write(input int value);
+    int hold = (value & SWAP_HOLD) != 0 ? HOLD_SET : HOLD_CLEAR;
+    if (hold != swap_hold) swap_hold = HOLD_EITHER;
+    reg_write(ADDR_CONTROL, value);
+    swap_hold = hold;
+  endtask
+
+  // Every vector flagged while the swap waits behind the hold, or while
+  // nothing is armed (waiting null): no flag may swap.
+  task automatic hold_flags(Setting waiting, input int count, input int status, input int swaps,
+                            input string when);
+    if (waiting != null) begin
+      expect_change(waiting.copy(), 1'b1);
+      settle_change();
+    end else begin
+      next_setting = null;
+    end
+    send_random(count, 1, 1'b1, 1'b1);
+    wait_stream(20 * count + 100);
+    if (waiting != null && next_setting == null) fail({"swap taken ", when});
+    status_expect(status, when);
+    reg_expect(ADDR_SWAP_COUNT, swaps, {"SWAP_COUNT ", when});
+  endtask
+
+  // The hold clears with no vector in flight. Four unflagged vectors follow,
+  // then a flagged one, and the waiting set must serve from the vector after it.
+  task automatic release_hold(Setting waiting, input int control);
+    Vector v;
+    control_write(control);
+    expect_change(waiting.copy(), 1'b1);
+    settle_change();
+    for (int i = 0; i < 12; i++) begin
+      v = random_vector(i == 4, 1);
+      v.index = i;
+      send_queue.push_back(v);
+    end
+    wait_stream(400);
+    if (change_vector == null || change_vector.index != 5)
+      fail("the held swap did not follow the first flag after SWAP_HOLD cleared");
+  endtask
+
+  // An update of update_coupled whose load arms a swap with SWAP_HOLD set,
+  // either from before the update or by a CONTROL write aimed into the load.
+  // The rows are sent in the cycles of the first pass of the load run, so its
+  // swap (load_reference) marks the end of this load too. After the capture,
+  // vectors are flagged only once the hold is known to be set.
+  int hold_update_cycles = -1;
+
+  task automatic hold_update(input bit aimed, input Setting expected, ref Vector list[$]);
+    Setting old;
+    Setting enabled;
+    Vector v;
+    Flit request;
+    Flit response;
+    realtime done_time;
+    longint first_cycle;
+    longint landed;
+    int held;
+    int cycles;
+    string what;
+
+    what = aimed ? "hold set in the load" : "hold set before the update";
+    reset_all();
+    read_taps();
+    old = zero_setting(1'b1);
+    if (aimed) begin
+      // A nonzero active set with CANCEL_ENABLE clear during the capture: the
+      // aimed write also sets CANCEL_ENABLE, which shows where it landed.
+      old = random_setting(600);
+      control_write(CANCEL_ENABLE | OVERRIDE);
+      current_setting = zero_setting(1'b1);
+      write_shadow(old);
+      reg_write(ADDR_COMMAND, ARM_SWAP);
+      swap_now(old, 8);
+      control_write(0);
+      current_setting = old.copy();
+      current_setting.cancel = 1'b0;
+    end else begin
+      control_write(CANCEL_ENABLE | SWAP_HOLD);
+      current_setting = zero_setting(1'b1);
+    end
+
+    start_update_and_wait_busy();
+    if (!aimed) begin
+      expect_change(expected.copy(), 1'b1);
+      settle_change();
+    end
+    accepted_log.delete();
+    foreach (list[i]) begin
+      v = new;
+      v.data = list[i].data;
+      v.frame = list[i].frame;
+      v.gap = list[i].gap;
+      v.index = i;
+      v.reference = 1'b1;
+      v.reference_decision = list[i].reference_decision;
+      v.reference_error = list[i].reference_error;
+      v.reference_soft = list[i].reference_soft;
+      send_queue.push_back(v);
+    end
+    for (int i = 0; i < 20000; i++) begin
+      v = random_vector(!aimed, 1);
+      v.index = list.size() + i;
+      send_queue.push_back(v);
+    end
+    while (accepted_log.size() == 0) @(posedge clk);
+    first_cycle = accepted_log[0].sent;
+
+    if (aimed) begin
+      longint target = first_cycle + load_reference - words / 2 - 2;
+      enabled = old.copy();
+      enabled.cancel = 1'b1;
+      while (cycle + 2 < target - aim_latency) @(posedge ring_clk);
+      expect_change(enabled, 1'b0);
+      swap_hold = HOLD_EITHER;
+      ring_claim();
+      request = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE | SWAP_HOLD));
+      ring_send_queue.push_back(request);
+      ring_await(response, 200);
+      ring_busy = 1'b0;
+      if (response == null || response.data != make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_CONTROL, 0))
+        fail($sformatf("CONTROL write aimed at the load answered with %s",
+                       response == null ? "nothing" : show_flit(response.data)));
+      swap_hold = HOLD_SET;
+      settle_change();
+      foreach (send_queue[i]) send_queue[i].frame = 1'b1;
+      repeat (20) @(posedge clk);
+
+      // The arm is first seen at load_reference, and the load writes its words
+      // in the cycles before it.
+      if (change_vector == null) begin
+        fail("CANCEL_ENABLE set by the write aimed at the load not seen");
+      end else begin
+        landed = change_vector.sent - first_cycle;
+        note($sformatf("%s: CONTROL write seen from the vector of cycle %0d of the stream, the load ends before cycle %0d and takes %0d cycles",
+                       what, landed, load_reference, words));
+        if (landed < load_reference - words + 2 || landed > load_reference - 2)
+          fail($sformatf("the CONTROL write aimed at the load landed at cycle %0d, outside the load (%0d to %0d)",
+                         landed, load_reference - words + 2, load_reference - 2));
+      end
+      expect_change(expected.copy(), 1'b1);
+      settle_change();
+    end
+
+    poll_until_idle(200000.0, done_time);
+    if (done_time < 0.0) end_run();
+    if (last_status != (DONE | SWAP_ARMED))
+      fail($sformatf("STATUS %02h after the update, %s, expected %02h", last_status, what,
+                     DONE | SWAP_ARMED));
+    repeat (400) @(posedge clk);
+    send_queue.delete();
+    wait_stream(200);
+    held = 0;
+    foreach (accepted_log[i])
+      if (accepted_log[i].frame && accepted_log[i].hold == HOLD_SET &&
+          accepted_log[i].sent - first_cycle >= load_reference) held++;
+    note($sformatf("%s: %0d flagged vectors held after the load", what, held));
+    if (held < 2) fail($sformatf("%s: only %0d flagged vectors after the load", what, held));
+    if (next_setting == null) fail({"swap taken after the load, ", what});
+
+    status_expect(DONE | SWAP_ARMED, {"with the swap held, ", what});
+    reg_expect(ADDR_SWAP_COUNT, aimed ? 1 : 0, {"SWAP_COUNT with the swap held, ", what});
+    reg_read(ADDR_UPDATE_CYCLES, cycles);
+    if (hold_update_cycles < 0) hold_update_cycles = cycles;
+    else if (cycles != hold_update_cycles)
+      fail($sformatf("%s: UPDATE_CYCLES %0d, %0d in the pass before with its rows in the same cycles",
+                     what, cycles, hold_update_cycles));
+    words_expect(ADDR_SHADOW, expected, "SHADOW with the swap held");
+    words_expect(ADDR_ACTIVE, old, "ACTIVE with the swap held");
+
+    release_hold(expected, CANCEL_ENABLE);
+    reg_expect(ADDR_SWAP_COUNT, aimed ? 2 : 1, {"SWAP_COUNT after the held swap, ", what});
+    status_expect(DONE, {"after the held swap, ", what});
+    words_expect(ADDR_ACTIVE, expected, "ACTIVE after the held swap");
+    ring_quiet(20);
+  endtask
+
+  task automatic test_swap_hold();
+    Setting expected;
+    Setting armed;
+    Setting overridden;
+    Setting kept;
+    Vector list[$];
+    bit abort;
+    bit usable;
+
+    measure_request_latency();
+    usable = read_words("update_coupled", ".words", expected, abort);
+    read_vectors("update_coupled", list);
+    if (!usable || list.size() < CAPTURE_ROWS) begin
+      fail("update_coupled cannot run");
+      end_run();
+    end
+    load_pass(0, expected, list, 0, 1'b0);
+    hold_update(1'b0, expected, list);
+    hold_update(1'b1, expected, list);
+
+    // armed by ARM_SWAP with OVERRIDE clear
+    armed = random_setting(600);
+    control_write(CANCEL_ENABLE | OVERRIDE);
+    write_shadow(armed);
+    control_write(CANCEL_ENABLE | SWAP_HOLD);
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with SWAP_HOLD set");
+    hold_flags(armed, 16, DONE | SWAP_ARMED, 2, "with SWAP_HOLD set after ARM_SWAP");
+    words_expect(ADDR_ACTIVE, expected, "ACTIVE with the swap held");
+    release_hold(armed, CANCEL_ENABLE);
+    reg_expect(ADDR_SWAP_COUNT, 3, "SWAP_COUNT after the held swap");
+    status_expect(DONE, "after the held swap");
+
+    // OVERRIDE disarms whether it sets or clears the hold
+    overridden = random_setting(600);
+    control_write(CANCEL_ENABLE | OVERRIDE);
+    write_shadow(overridden);
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with OVERRIDE set");
+    control_write(CANCEL_ENABLE | OVERRIDE | SWAP_HOLD);
+    hold_flags(null, 8, DONE, 3, "after SWAP_HOLD was set with OVERRIDE");
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    hold_flags(overridden, 16, DONE | SWAP_ARMED, 3, "after ARM_SWAP with OVERRIDE and SWAP_HOLD set");
+    reg_write(ADDR_SHADOW + 1, overridden.word[1] & 'hfff);
+    status_expect(DONE, "after a shadow write with SWAP_HOLD set");
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with OVERRIDE and SWAP_HOLD set");
+    control_write(CANCEL_ENABLE | OVERRIDE);
+    hold_flags(null, 16, DONE, 3, "after SWAP_HOLD was cleared with OVERRIDE");
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with the hold cleared");
+    swap_now(overridden, 16);
+    reg_expect(ADDR_SWAP_COUNT, 4, "SWAP_COUNT");
+    words_expect(ADDR_ACTIVE, overridden, "ACTIVE");
+
+    // a ring reset keeps the hold
+    kept = random_setting(600);
+    write_shadow(kept);
+    control_write(CANCEL_ENABLE);
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    control_write(CANCEL_ENABLE | SWAP_HOLD);
+    status_expect(DONE | SWAP_ARMED, "after SWAP_HOLD was set with the swap armed");
+    expect_change(kept.copy(), 1'b1);
+    settle_change();
+    send_random(200, 1, 1'b1, 1'b1);
+    ring_reset_fall();
+    repeat (8) @(posedge ring_clk);
+    ring_reset_rise();
+    repeat (16) @(posedge ring_clk);
+    wait_stream(1000);
+    reg_expect(ADDR_CONTROL, CANCEL_ENABLE | SWAP_HOLD, "CONTROL after the ring reset");
+    hold_flags(kept, 16, DONE | SWAP_ARMED, 4, "after the ring reset");
+    words_expect(ADDR_ACTIVE, overridden, "ACTIVE after the ring reset");
+
+    // the core reset clears the hold, so a swap armed after it is taken
+    core_reset_fall();
+    repeat (8) @(posedge ring_clk);
+    core_reset_rise();
+    repeat (16) @(posedge ring_clk);
+    reg_expect(ADDR_CONTROL, 0, "CONTROL after the core reset");
+    status_expect(0, "after the core reset");
+    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after the core reset");
+    reg_write(ADDR_COMMAND, ARM_SWAP);
+    status_expect(SWAP_ARMED, "after ARM_SWAP following the core reset");
+    send_random(8, 1, 1'b1, 1'b1);
+    wait_stream(200);
+    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT after a flag following the core reset");
+    status_expect(0, "after a flag following the core reset");
+
+    // CONTROL read-back
+    for (int value = 0; value < 8; value++) begin
+      control_write(value);
+      reg_expect(ADDR_CONTROL, value, "CONTROL");
+    end
+    control_write('hffff);
+    reg_expect(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE | SWAP_HOLD, "CONTROL after a write of ffff");
+    control_write('hfff8);
+    reg_expect(ADDR_CONTROL, 0, "CONTROL after a write of fff8");
+    ring_quiet(20);
+  endtask
+
   // MAIN
   // Each test runs in a process of its own, which keeps the generated code
   // of every process small enough to compile quickly.
   realtime watchdog_ns = 0.0;
   int selected = 0;
   string test_names[$] = '{"workload", "stream", "update", "registers", "meeting", "load",
-                           "core_reset", "ring_reset"};
+                           "core_reset", "ring_reset", "swap_hold"};
   string case_names[$];
 
   initial begin
@@ -2356,6 +2655,12 @@
   end
 
   initial begin
+    wait (selected == 9);
+    test_swap_hold();
+    end_run();
+  end
+
+  initial begin
     wait (watchdog_ns > 0.0);
     #(watchdog_ns);
     fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
@@ -2382,6 +2687,7 @@
     limit_ns = 100000.0 + 150000.0 * names.size() * ($test$plusargs("again") ? 2 : 1);
     if (test_name == "load") limit_ns = 500000.0;
     if (test_name == "meeting") limit_ns = 250000.0;
+    if (test_name == "swap_hold") limit_ns = 400000.0;
     void'($value$plusargs("watchdog_ns=%f", limit_ns));
     model_reset();
 
