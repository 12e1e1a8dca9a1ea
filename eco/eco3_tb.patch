--- a/tb/zfsq_tb.sv
+++ b/tb/zfsq_tb.sv
@@ -198,30 +198,68 @@
     ring_slots = 0;
   endtask
 
+  // reset phase window
+  localparam int RESET_GUARD_PS = 50;
+  localparam int REG_PERIOD_PS = 10000;
+
+  function automatic bit clear_of_rise(longint at_ps, longint first_rise_ps, longint period);
+    longint phase;
+    phase = (at_ps - first_rise_ps) % period;
+    if (phase < 0)
+      phase += period;
+    return phase >= RESET_GUARD_PS && phase <= period - RESET_GUARD_PS;
+  endfunction
+
+  // A reset pin that changed in the time step of a rising edge would race the checks made at it.
+  function automatic int reset_delay(int range_ps, int hold_ps);
+    realtime now;
+    longint now_ps;
+    longint reg_rise_ps;
+    int delay;
+    now = $realtime;
+    now_ps = longint'(now / 1ps);
+    reg_rise_ps = reg_phase_ps + REG_PERIOD_PS / 2;
+    for (int tries = 0; tries < 1000; tries++) begin
+      delay = $urandom_range(range_ps - 1);
+      if (clear_of_rise(now_ps + delay, core_low_ps, period_ps) && clear_of_rise(now_ps + delay + hold_ps, core_low_ps, period_ps)
+          && clear_of_rise(now_ps + delay, reg_rise_ps, REG_PERIOD_PS)
+          && clear_of_rise(now_ps + delay + hold_ps, reg_rise_ps, REG_PERIOD_PS))
+        return delay;
+    end
+    report_error($sformatf("reset: no phase in a %0d ps range clear of the clock edges", range_ps));
+    return delay;
+  endfunction
+
   // asserted at a random point of a cycle, held for the given number of core_clk periods
   task automatic core_reset_pulse(int length = 4);
-    #($urandom_range(period_ps - 1) * 1ps);
+    int hold_ps;
+    hold_ps = length * period_ps + 30;
+    #(reset_delay(period_ps, hold_ps) * 1ps);
     core_reset_assert();
-    #((length * period_ps + 30) * 1ps);
+    #(hold_ps * 1ps);
     core_rst_n = 1;
     core_release_cycle = cycle;
   endtask
 
   task automatic reg_reset_pulse(int length = 4);
-    #($urandom_range(9999) * 1ps);
+    int hold_ps;
+    hold_ps = length * REG_PERIOD_PS + 30;
+    #(reset_delay(REG_PERIOD_PS, hold_ps) * 1ps);
     reg_rst_n = 0;
     reg_resets++;
-    #((length * 10000 + 30) * 1ps);
+    #(hold_ps * 1ps);
     reg_rst_n = 1;
     reg_release_time = $realtime;
   endtask
 
   task automatic both_reset_pulse();
-    #($urandom_range(period_ps - 1) * 1ps);
+    int hold_ps;
+    hold_ps = 4 * REG_PERIOD_PS + 30;
+    #(reset_delay(period_ps, hold_ps) * 1ps);
     core_reset_assert();
     reg_rst_n = 0;
     reg_resets++;
-    #(40ns + 30ps);
+    #(hold_ps * 1ps);
     core_rst_n = 1;
     core_release_cycle = cycle;
     reg_rst_n = 1;
--- a/tb/zfsq_tb_host.sv
+++ b/tb/zfsq_tb_host.sv
@@ -126,6 +126,9 @@
 
   bit           trace;
 
+  // seed for this process's generator, taken at the next edge
+  int           pick_seed;
+
   function automatic int slot_of(logic [63:0] address, string channel);
     longint offset;
     offset = longint'(address) - ring_base;
@@ -230,6 +233,7 @@
     window_last_ar = -1;
     window_tag_sum = 0;
     trace = $test$plusargs("trace_axi");
+    pick_seed = 0;
     aw_held = 0;
     aw_held_addr = 0;
     w_held = 0;
@@ -248,6 +252,10 @@
   end
 
   always @(posedge clk) begin
+    if (pick_seed != 0) begin
+      void'($urandom(pick_seed));
+      pick_seed = 0;
+    end
     if (!rst_n) begin
       // the interconnect port is reset with the core
       clear();
--- a/tb/zfsq_tb_tests.svh
+++ b/tb/zfsq_tb_tests.svh
@@ -673,6 +673,12 @@
   csr_write_reg(RING_BASE_HI, RING_BASE[63:32]);
   csr_write_reg(RING_SLOTS, 512);
   csr_write_reg(CTRL, 1);
+
+  // Seed the host's R order as well, because each process draws from a generator of its own.
+  // It is seeded while nothing draws, so a simulator with one shared generator keeps its draws.
+  while (cycle < core_release_cycle + 690 && !stop_now)
+    @(posedge core_clk);
+  host.pick_seed = 7;
   while (cycle < core_release_cycle + 700 && !stop_now)
     @(posedge core_clk);
   void'($urandom(7));
@@ -819,6 +825,272 @@
   check_empty("after the fault timing sweep");
 endtask
 
+// ------------------------------------------------------------------ fault timing where a turn leaves a full window
+
+localparam int DRAIN_TURN_GROUPS = 8;
+
+// A drain stops at the next group boundary after a fault. With one-beat groups its last beat leaves
+// within five cycles of the fault's handshake in this sweep, and 16 cycles leave room for that.
+localparam int FAULT_STOP_LIMIT = 16;
+
+typedef struct {
+  longint running_cycle;
+  longint running_reads;
+  longint turn_end;
+  longint turn_last;
+  int     turn_groups;
+  longint outside_read;
+  longint outside_last;
+  longint return_cycle;
+  int     own_again;
+  int     other_again;
+  longint last_beat;
+  int     late_beats;
+  bit     stuck;
+} leave_case_t;
+
+// egress and ATS events of the leaving stream in the cases below
+int     watch_stream = -1;
+int     watch_outside = -1;
+int     watch_groups;
+longint watch_turn_last;
+longint watch_turn_end;
+longint watch_return;
+longint watch_outside_last;
+longint watch_fault;
+longint watch_resume;
+longint watch_last_beat;
+int     watch_late;
+
+always @(posedge core_clk)
+  if (core_rst_n && watch_stream >= 0) begin
+    if (ats_valid && ats_ready && int'(ats_event[7:0]) == watch_stream) begin
+      if (ats_event[9:8] == 2'(FAULT) && watch_fault < 0)
+        watch_fault = cycle;
+      else if (ats_event[9:8] == 2'(RESUME) && watch_fault >= 0 && watch_resume < 0)
+        watch_resume = cycle;
+    end
+    if (eg_valid === 1'b1 && int'(eg_hdr[7:0]) == watch_stream) begin
+      if (watch_turn_end < 0) begin
+        watch_groups += int'(eg_hdr[24]);
+        watch_turn_last = cycle;
+      end else if (watch_return < 0) begin
+        watch_return = cycle;
+      end
+      if (watch_fault >= 0 && watch_resume < 0) begin
+        watch_last_beat = cycle - watch_fault;
+        if (watch_last_beat > FAULT_STOP_LIMIT)
+          watch_late++;
+      end
+    end else if (eg_valid === 1'b1) begin
+      if (watch_groups > 0 && watch_turn_end < 0)
+        watch_turn_end = cycle;
+      if (int'(eg_hdr[7:0]) == watch_outside)
+        watch_outside_last = cycle;
+    end
+  end
+
+// One case of the sweep on a turn that ends with its stream leaving a full window. Stream 190 drains
+// first and fetches its sixteen ring records ahead while egress is held with no credit left. Streams
+// 191 to 197, with one ring record each, are resumed behind it and fill the window. Stream 198, with
+// one ring record, is resumed as egress runs and waits outside. 190 sends eight records, its turn
+// ends with 198 waiting, so it leaves the window, drops its eight landed records and is queued
+// behind 198. A negative offset runs the case without a fault.
+task automatic leave_fault_case(int offset, output leave_case_t result);
+  int leaving;
+  int members[$];
+  int outside;
+  int live;
+  longint start;
+  longint running;
+  longint reads_start;
+  leaving = 190;
+  members = '{191, 192, 193, 194, 195, 196, 197};
+  outside = 198;
+  live = 199;
+  watch_stream = -1;
+
+  // A fresh core, with the reset at a falling edge as in the fault timing cases. The ring stays at
+  // host address 0, its base's reset value, so that only its size and the enable are written.
+  @(negedge core_clk);
+  core_reset_assert();
+  #((4 * period_ps + 30) * 1ps);
+  core_rst_n = 1;
+  core_release_cycle = cycle;
+  csr_write_reg(RING_SLOTS, 512);
+  csr_write_reg(CTRL, 1);
+  while (cycle < core_release_cycle + 450 && !stop_now)
+    @(posedge core_clk);
+  void'($urandom(11));
+  reads_start = host.ar_count;
+
+  // one spilled record of each other stream, then 190's groups up to the spill threshold
+  foreach (members[i]) begin
+    fault(members[i]);
+    push_group(members[i], 1);
+  end
+  fault(outside);
+  push_group(outside, 1);
+  fault(leaving);
+  for (int g = 0; g < 133; g++)
+    push_group(leaving, 1);
+  wait_ingress_empty(20000);
+  start = cycle;
+  while (cycle < start + 60 && !stop_now) begin
+    longint writes;
+    writes = host.aw_count;
+    @(posedge core_clk);
+    if (host.aw_count != writes)
+      start = cycle;
+  end
+  if (offset < 0) begin
+    foreach (members[i])
+      if (host.unread_records(members[i]) != 1)
+        report_error($sformatf("leaving turn: stream %0d has %0d ring records, the case needs one", members[i],
+                               host.unread_records(members[i])));
+    if (host.unread_records(outside) != 1 || host.unread_records(leaving) != 16)
+      report_error($sformatf("leaving turn: streams %0d and %0d have %0d and %0d ring records, the case needs 1 and 16", outside,
+                             leaving, host.unread_records(outside), host.unread_records(leaving)));
+  end
+
+  // 190 alone with egress held, then the members fill the window behind it
+  hold_egress(live, 0);
+  resume(leaving);
+  start = cycle;
+  while (host.unread_records(leaving) > 0 && cycle < start + 2000 && !stop_now)
+    @(posedge core_clk);
+  foreach (members[i])
+    ats_queue.push_back(RESUME * 256 + members[i]);
+  wait_cycles(100);
+  if (offset < 0 && model.pending_total() != 133 + members.size() + 1)
+    report_error($sformatf("leaving turn: %0d beats left egress with no credit",
+                           133 + members.size() + 1 - model.pending_total()));
+
+  // egress runs as 198 is resumed, and the fault comes the given number of cycles later
+  watch_groups = 0;
+  watch_turn_last = -1;
+  watch_turn_end = -1;
+  watch_return = -1;
+  watch_outside_last = -1;
+  watch_fault = -1;
+  watch_resume = -1;
+  watch_last_beat = -1;
+  watch_late = 0;
+  watch_outside = outside;
+  watch_stream = leaving;
+  ats_queue.push_back(RESUME * 256 + outside);
+  hold_credits = 0;
+  running = cycle;
+  result.running_cycle = running - core_release_cycle;
+  result.running_reads = host.ar_count - reads_start;
+  if (offset >= 0) begin
+    while (cycle < running + offset && !stop_now)
+      @(posedge core_clk);
+    ats_queue.push_back(FAULT * 256 + leaving);
+
+    // The resume waits until the other streams have drained, and 40 cycles more, so that a stream
+    // queued again despite its fault would start to drain before it.
+    start = cycle;
+    while (model.pending_total() > model.pending_beats(leaving) && cycle < start + 4000 && !stop_now)
+      @(posedge core_clk);
+    if (model.pending_total() > model.pending_beats(leaving))
+      report_error($sformatf("leaving turn: fault %0d cycles after egress ran, %0d beats of other streams still inside after 4000 cycles",
+                             offset, model.pending_total() - model.pending_beats(leaving)));
+    wait_cycles(40);
+    resume(leaving);
+  end
+
+  start = cycle;
+  while ((model.pending_total() > 0 || traffic.queue.size() > 0) && cycle < start + 2500 && !stop_now)
+    @(posedge core_clk);
+  result.stuck = model.pending_total() > 0;
+  if (result.stuck)
+    report_error($sformatf("leaving turn: fault %0d cycles after egress ran, %0d beats of stream %0d still inside 2500 cycles after its resume was accepted",
+                           offset, model.pending_beats(leaving), leaving));
+  watch_stream = -1;
+  result.turn_end = watch_turn_end < 0 ? -1 : watch_turn_end - running;
+  result.turn_last = watch_turn_last;
+  result.turn_groups = watch_groups;
+  result.outside_last = watch_outside_last;
+  result.return_cycle = watch_return;
+  result.last_beat = watch_last_beat;
+  result.late_beats = watch_late;
+  result.outside_read = -1;
+  result.own_again = 0;
+  result.other_again = 0;
+  foreach (fetch_log[i]) begin
+    if (fetch_log[i].stream == outside && result.outside_read < 0)
+      result.outside_read = fetch_log[i].cycle;
+    if (fetch_log[i].again && fetch_log[i].stream == leaving)
+      result.own_again++;
+    else if (fetch_log[i].again)
+      result.other_again++;
+  end
+endtask
+
+// The fault on 190 is swept from the cycle in which egress runs to four cycles past the end of its
+// turn. A stream that faults while its turn settles must leave and stay out of the queue until its
+// next resume, so no beat of it may leave egress between its drain's stop and that resume.
+task automatic check_leave_faults();
+  leave_case_t reference;
+  leave_case_t result;
+  int last;
+  int failed;
+  longint latest;
+  string offsets;
+  write_latency = 40;
+  read_latency = 30;
+  leave_fault_case(-1, reference);
+  check_empty("after the leaving turn reference");
+
+  // The turn ends at its limit, 198 reads its record only after it, and 190 drops its landed records
+  // and drains again only after 198, so it left the window for 198. A scratch run that read the
+  // refill engine's state, which the bench itself must not do, confirmed it: the reference ends the
+  // turn of 190 with the requeue action while all eight window entries are valid and 198 waits, and
+  // the faults that reach the engine while the turn settles meet that action with the entry leaving.
+  if (reference.turn_groups != DRAIN_TURN_GROUPS || reference.turn_end < 0)
+    report_error($sformatf("leaving turn: stream 190 sent %0d groups in its turn, the case needs a turn ended by its limit of %0d",
+                           reference.turn_groups, DRAIN_TURN_GROUPS));
+  if (reference.outside_read <= reference.turn_last)
+    report_error("leaving turn: stream 198 read its record before the turn of stream 190 ended, so it did not wait outside a full window");
+  if (reference.return_cycle < 0 || reference.outside_last < 0 || reference.outside_last > reference.return_cycle)
+    report_error("leaving turn: stream 190 drained again before stream 198, so it did not leave the window");
+  if (reference.own_again != 16 - DRAIN_TURN_GROUPS || reference.other_again != 0)
+    report_error($sformatf("leaving turn: %0d records of stream 190 and %0d of others read again, the case needs the %0d that 190 had landed and no other",
+                           reference.own_again, reference.other_again, 16 - DRAIN_TURN_GROUPS));
+
+  last = reference.turn_end + 4;
+  failed = 0;
+  latest = -1;
+  offsets = "";
+  for (int offset = 0; offset <= last && !stop_now; offset++) begin
+    leave_fault_case(offset, result);
+    if (result.running_cycle != reference.running_cycle || result.running_reads != reference.running_reads)
+      report_error($sformatf("leaving turn: offset %0d ran egress at cycle %0d of its case after %0d reads, the reference at %0d after %0d",
+                             offset, result.running_cycle, result.running_reads, reference.running_cycle,
+                             reference.running_reads));
+    if (result.last_beat > latest)
+      latest = result.last_beat;
+    if (result.late_beats > 0)
+      $display("leaving turn: fault %0d cycles after egress ran, %0d beats of stream 190 left egress more than %0d cycles after the fault and before its resume",
+               offset, result.late_beats, FAULT_STOP_LIMIT);
+    if (result.other_again > 0)
+      $display("leaving turn: fault %0d cycles after egress ran, %0d records of other streams read again", offset, result.other_again);
+    if (result.stuck || result.late_beats > 0 || result.other_again > 0) begin
+      failed++;
+      offsets = {offsets, $sformatf(" %0d", offset)};
+    end
+  end
+  $display("landing drop: fault on a stream leaving a full window at offsets 0 to %0d, turn end at %0d, latest beat %0d cycles after a fault, %0d offsets failed",
+           last, reference.turn_end, latest, failed);
+
+  // one error for the sweep, so that a failing sweep does not use up the run's error limit
+  if (failed > 0)
+    report_error($sformatf("leaving turn: %0d of %0d fault offsets failed:%s", failed, last + 1, offsets));
+  check_counters("after the leaving turn sweep");
+  check_empty("after the leaving turn sweep");
+endtask
+
 task automatic test_landing_drop();
   int first;
   int second;
@@ -985,6 +1257,10 @@
   // a fault on the draining stream in each cycle of a drain turn, with a full window
   watchdog_cycles = cycle + 700000;
   check_fault_cycles();
+
+  // the same where the turn ends with its stream leaving a full window
+  watchdog_cycles = cycle + 300000;
+  check_leave_faults();
 endtask
 
 // ------------------------------------------------------------------ parking groups
