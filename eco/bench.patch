diff --git a/model/llr_model_pkg.sv b/model/llr_model_pkg.sv
index b7aa325..8bb953d 100644
--- a/model/llr_model_pkg.sv
+++ b/model/llr_model_pkg.sv
@@ -505,4 +505,43 @@ package llr_model_pkg;
     return result;
   endfunction
 
+  // Stored streams
+
+  localparam int STORED_WAIT = 4096;
+
+  // Pair the data beats of a retransmission window with the stored beats of its stream, given the
+  // tlast of each stored beat that matches the window, in the order sent. A data beat gets -1 once the
+  // stream has ended, at an early tlast or at the beat that found no stored beat left.
+  class llr_stream_match;
+    int stored [$];
+    int timeout_beat;
+    int ended_at;
+    int spare_from;
+
+    function new(int beats, bit last [$]);
+      int next = 0;
+      bit ended = 0;
+      timeout_beat = -1;
+      ended_at = -1;
+      for (int beat = 0; beat < beats; beat++) begin
+        if (ended) begin
+          stored.push_back(-1);
+        end else if (next < last.size()) begin
+          stored.push_back(next);
+          if (last[next] && beat != beats - 1) begin
+            ended = 1;
+            ended_at = beat + 1;
+          end
+          next++;
+        end else begin
+          stored.push_back(-1);
+          timeout_beat = beat;
+          ended = 1;
+          ended_at = beat;
+        end
+      end
+      spare_from = next;
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/llr_stimulus_pkg.sv b/tb/llr_stimulus_pkg.sv
index 7b5d76b..53d4471 100644
--- a/tb/llr_stimulus_pkg.sv
+++ b/tb/llr_stimulus_pkg.sv
@@ -25,6 +25,29 @@ package llr_stimulus_pkg;
     bit balanced;
   } window_kind_t;
 
+  // Stored streams that break the rules
+  localparam int STREAM_KEEP = 0;
+  localparam int STREAM_LOSE = 1;
+  localparam int STREAM_STOP = 2;
+  localparam int STREAM_SHORT = 3;
+  localparam int STREAM_TRAIL = 4;
+  localparam int STREAM_EXTRA = 5;
+  localparam int STREAM_REPEAT = 6;
+  localparam int STREAM_PAUSE = 7;
+  localparam int STREAM_STRAY = 8;
+
+  typedef struct packed {
+    int kind;
+    int position;
+  } stream_fault_t;
+
+  function automatic stream_fault_t stream_fault(int kind, int position = 0);
+    stream_fault_t fault;
+    fault.kind = kind;
+    fault.position = position;
+    return fault;
+  endfunction
+
   // Pseudo-random numbers, xorshift64*, the same in every simulator
   class llr_random;
     longint unsigned state;
diff --git a/tb/llr_top_tb.sv b/tb/llr_top_tb.sv
index dbaa615..8050e8d 100644
--- a/tb/llr_top_tb.sv
+++ b/tb/llr_top_tb.sv
@@ -8,11 +8,19 @@ module llr_top_tb;
   localparam int CARRIERS = 4;
   localparam int ERROR_LIMIT = 20;
 
+  // Take the combine latency bound as the time that a timed-out data beat needs to reach harq_out
+  localparam int WAIT_SLACK = 5;
+  localparam int HANG_CYCLES = 4 * STORED_WAIT;
+  localparam int STORED_PAUSE = 3990;
+  localparam int STRAY_DELAY = 2000;
+
   typedef struct packed {
     logic [255:0] data;
     logic [10:0]  user;
     logic         last;
     logic         wrong;
+    logic         spare;
+    int           hold;
     longint       taken;
   } stored_t;
 
@@ -138,6 +146,18 @@ module llr_top_tb;
   int stored_discarded;
   int stored_errors;
 
+  llr_random fault_random;
+  stream_fault_t faults [CARRIERS][$];
+  int fault_percent;
+  stored_t stream_list [$];
+  llr_stream_match packet_match;
+  longint out_low_run;
+  longint offer_low_run;
+  bit hung;
+  int streams_broken;
+  int ended_beats;
+  int timeouts;
+
   bit packet_active;
   int packet_carrier;
   int packet_beat;
@@ -172,13 +192,18 @@ module llr_top_tb;
       idle_left[c] = -1;
       first_offer[c] = -1;
     end
+    for (int c = 0; c < CARRIERS; c++)
+      faults[c].delete();
     header_order.delete();
     answers.delete();
     stored_sent -= taken.size();
     taken.delete();
     stored_presented = 0;
     packet_active = 0;
+    packet_match = null;
     out_was_waiting = 0;
+    out_low_run = 0;
+    offer_low_run = 0;
   endfunction
 
   function automatic void drive_random_inputs();
@@ -244,8 +269,102 @@ module llr_top_tb;
     end
   endfunction
 
+  function automatic string fault_name(int kind);
+    case (kind)
+      STREAM_LOSE: return "loses a beat";
+      STREAM_STOP: return "stops without tlast";
+      STREAM_SHORT: return "ends with tlast";
+      STREAM_TRAIL: return "has an early tlast";
+      STREAM_EXTRA: return "runs one beat long";
+      STREAM_REPEAT: return "repeats a beat";
+      STREAM_PAUSE: return "pauses within the rules";
+      STREAM_STRAY: return "stops, with a stray beat,";
+      default: return "keeps the rules";
+    endcase
+  endfunction
+
+  // Index in stream_list of the window's own stored beat number position, skipping beats for other windows
+  function automatic int stream_index(int position);
+    int seen = 0;
+    foreach (stream_list[n])
+      if (!stream_list[n].wrong) begin
+        if (seen == position)
+          return n;
+        seen++;
+      end
+    return stream_list.size();
+  endfunction
+
+  // Cut the stream before stored beat position, with the beats for other windows just ahead of it
+  function automatic void cut_stream(int position);
+    int at = stream_index(position);
+    while (at > 0 && stream_list[at - 1].wrong)
+      at--;
+    while (stream_list.size() > at)
+      void'(stream_list.pop_back());
+  endfunction
+
+  function automatic stream_fault_t next_fault(int carrier, int beats);
+    int kind;
+    if (faults[carrier].size() > 0)
+      return faults[carrier].pop_front();
+    if (fault_percent == 0 || !fault_random.chance(fault_percent))
+      return stream_fault(STREAM_KEEP);
+    kind = fault_random.range(STREAM_LOSE, STREAM_REPEAT);
+    case (kind)
+      STREAM_SHORT, STREAM_TRAIL: return stream_fault(kind, fault_random.below(beats - 1));
+      STREAM_EXTRA: return stream_fault(kind);
+      default: return stream_fault(kind, fault_random.below(beats));
+    endcase
+  endfunction
+
+  // Break the window's stored stream as planned
+  function automatic void break_stream(stream_fault_t fault, int carrier, int window, int tti, int beats);
+    int at = stream_index(fault.position);
+    stored_t entry;
+    case (fault.kind)
+      STREAM_LOSE: stream_list.delete(at);
+      STREAM_STOP, STREAM_STRAY: cut_stream(fault.position);
+      STREAM_SHORT: begin
+        stream_list[at].last = 1;
+        cut_stream(fault.position + 1);
+      end
+      STREAM_TRAIL: stream_list[at].last = 1;
+      STREAM_EXTRA: begin
+        stream_list[stream_index(beats - 1)].last = 0;
+        entry.data = fault_random.bits256();
+        entry.user = stored_user(carrier, window, tti, 0);
+        entry.last = 1;
+        entry.wrong = 0;
+        entry.spare = 0;
+        entry.hold = 0;
+        entry.taken = -1;
+        stream_list.push_back(entry);
+      end
+      STREAM_REPEAT: stream_list.insert(at + 1, stream_list[at]);
+      STREAM_PAUSE: stream_list[at].hold = STORED_PAUSE;
+      default: ;
+    endcase
+
+    // Send a beat for another TTI while the top waits for the beat that never comes
+    if (fault.kind == STREAM_STRAY) begin
+      entry.data = fault_random.bits256();
+      entry.user = stored_user(carrier, window, (tti + 8) % 16, 0);
+      entry.last = 1;
+      entry.wrong = 1;
+      entry.spare = 0;
+      entry.hold = STRAY_DELAY;
+      entry.taken = -1;
+      stream_list.push_back(entry);
+    end
+  endfunction
+
   // Answer a retransmission header with its stored beats
   function automatic void answer(int carrier, int window, int tti, int codes);
+    stream_fault_t fault = next_fault(carrier, 4 * codes);
+    bit last [$];
+    int matched = 0;
+
     // Lead with a beat tagged for the carrier's next window, which the top must discard
     if (later_tags > 0) begin
       stored_t early;
@@ -254,12 +373,17 @@ module llr_top_tb;
       early.user = stored_user(carrier, (window + 1) % 16, tti, 0);
       early.last = 0;
       early.wrong = 1;
+      early.spare = 0;
+      early.hold = 0;
       early.taken = -1;
       answers.push_back(early);
     end
 
+    stream_list.delete();
     for (int beat = 0; beat < 4 * codes; beat++) begin
       stored_t entry;
+      entry.spare = 0;
+      entry.hold = 0;
       if (wrong_percent > 0 && random.chance(wrong_percent)) begin
         int field = random.below(3);
         int wrong_carrier = (field == 0) ? (carrier + random.range(1, 3)) % 4 : carrier;
@@ -270,7 +394,7 @@ module llr_top_tb;
         entry.last = random.chance(50);
         entry.wrong = 1;
         entry.taken = -1;
-        answers.push_back(entry);
+        stream_list.push_back(entry);
       end
       entry.data = random.bits256();
       if (random.chance(10))
@@ -280,13 +404,34 @@ module llr_top_tb;
       entry.last = beat == 4 * codes - 1;
       entry.wrong = 0;
       entry.taken = -1;
-      answers.push_back(entry);
+      stream_list.push_back(entry);
+    end
+    break_stream(fault, carrier, window, tti, 4 * codes);
+
+    // Pair the data beats with the stream as it will be sent
+    foreach (stream_list[n])
+      if (!stream_list[n].wrong)
+        last.push_back(stream_list[n].last);
+    packet_match = new(4 * codes, last);
+    foreach (stream_list[n]) begin
+      if (!stream_list[n].wrong) begin
+        stream_list[n].spare = matched >= packet_match.spare_from;
+        matched++;
+      end
+      answers.push_back(stream_list[n]);
+    end
+    if (fault.kind != STREAM_KEEP) begin
+      streams_broken++;
+      $display("cycle %0d: carrier %0d window %0d TTI %0d, stored stream %s at %0d: %0d stored beats, %0d spare, ends at data beat %0d, times out at %0d",
+               cycle, carrier, window, tti, fault_name(fault.kind), fault.position, matched, matched - packet_match.spare_from,
+               packet_match.ended_at, packet_match.timeout_beat);
     end
   endfunction
 
   // HARQ controller: stored beats only on request, in request order
   function automatic void drive_stored();
-    if (!stored_presented && answers.size() > 0 && random.below(100) < stored_pace) begin
+    if (!stored_presented && answers.size() > 0 &&
+        (answers[0].hold > 0 ? out_low_run >= answers[0].hold : random.below(100) < stored_pace)) begin
       stored_beat = answers.pop_front();
       stored_presented = 1;
     end
@@ -316,7 +461,7 @@ module llr_top_tb;
         found = entry;
         return 1;
       end
-      if (!entry.wrong)
+      if (!entry.wrong && !entry.spare)
         fail($sformatf("stored beat for carrier %0d window %0d TTI %0d discarded while combining carrier %0d window %0d TTI %0d",
                        entry.user[1:0], entry.user[5:2], entry.user[9:6], carrier, window, tti));
       stored_discarded++;
@@ -346,6 +491,7 @@ module llr_top_tb;
       if (harq_out_tuser != wanted || harq_out_tdata != header_data(packet_window.codes) || harq_out_tlast)
         fail($sformatf("carrier %0d header: tuser %h tdata %h tlast %0d, model tuser %h K %0d", carrier, harq_out_tuser,
                        harq_out_tdata, harq_out_tlast, wanted, packet_window.codes));
+      packet_match = null;
       if (packet_window.retx)
         answer(carrier, packet_window.window, packet_window.tti, packet_window.codes);
       return;
@@ -360,7 +506,27 @@ module llr_top_tb;
       logic [12:0] wanted_user;
       bit beat_error = packet_window.error;
       bit last = packet_beat == packet_window.beats() - 1;
-      if (packet_window.retx) begin
+      bit timed_out = packet_match != null && packet_beat == packet_match.timeout_beat;
+
+      // Only the beat at which a stream without tlast ends may follow 4,096 idle cycles
+      if (timed_out && (offer_low_run < STORED_WAIT || offer_low_run > STORED_WAIT + WAIT_SLACK))
+        fail($sformatf("carrier %0d window %0d beat %0d ends a stream without tlast after %0d idle cycles on harq_out, not %0d to %0d",
+                       packet_carrier, packet_window.window, packet_beat, offer_low_run, STORED_WAIT, STORED_WAIT + WAIT_SLACK));
+      if (!timed_out && offer_low_run >= STORED_WAIT)
+        fail($sformatf("carrier %0d window %0d beat %0d offered after %0d idle cycles on harq_out", packet_carrier,
+                       packet_window.window, packet_beat, offer_low_run));
+
+      if (packet_window.retx && packet_match.stored[packet_beat] < 0) begin
+        // The stream has ended, so the word leaves as if its stored beat had the error bit
+        wanted_data = combine(packet_window.words[packet_beat], '0, 1);
+        beat_error = 1;
+        ended_beats++;
+        if (timed_out) begin
+          timeouts++;
+          $display("cycle %0d: carrier %0d window %0d beat %0d timed out after %0d idle cycles on harq_out", cycle, packet_carrier,
+                   packet_window.window, packet_beat, offer_low_run);
+        end
+      end else if (packet_window.retx) begin
         stored_t stored;
         if (!next_stored(packet_carrier, packet_window.window, packet_window.tti, stored)) begin
           fail($sformatf("carrier %0d window %0d beat %0d combined before its stored beat was taken", packet_carrier,
@@ -399,11 +565,35 @@ module llr_top_tb;
     end
   endfunction
 
+  function automatic void stop_on_watchdog(string cause);
+    $display("ERROR cycle %0d: watchdog, %s", cycle, cause);
+    for (int c = 0; c < CARRIERS; c++)
+      $display("carrier %0d: %0d beats unsent, %0d windows unchecked", c, stream[c].beats.size(), model[c].closed.size());
+    $display("%0d stored beats unsent, packet %0d", answers.size(), packet_active);
+    $display("BENCH FAIL watchdog");
+    $finish;
+  endfunction
+
   // Combined beats out, with the AXI4-Stream hold rule
   function automatic void monitor_output();
     if (out_was_waiting && (!harq_out_tvalid || harq_out_tdata != out_held_data || harq_out_tuser != out_held_user ||
                             harq_out_tlast != out_held_last))
       fail("harq_out beat changed or withdrawn while harq_out_tready was low");
+
+    // Count idle cycles on harq_out, which end a stored stream without tlast
+    if (!harq_out_tvalid) begin
+      out_low_run++;
+      if (packet_active && out_low_run == STORED_WAIT + WAIT_SLACK + 1) begin
+        fail($sformatf("carrier %0d window %0d beat %0d: harq_out idle for %0d cycles inside the window", packet_carrier,
+                       packet_window.window, packet_beat, out_low_run));
+        hung = 1;
+      end
+      if (packet_active && out_low_run == HANG_CYCLES)
+        stop_on_watchdog($sformatf("harq_out idle for %0d cycles inside a window", out_low_run));
+    end else if (!out_was_waiting) begin
+      offer_low_run = out_low_run;
+      out_low_run = 0;
+    end
     if (cycle < stall_until)
       harq_out_tready = 0;
     else
@@ -455,14 +645,8 @@ module llr_top_tb;
   // One bench cycle, on the falling edge
   always @(negedge clk) begin
     cycle++;
-    if (cycle > watchdog_cycles) begin
-      $display("ERROR cycle %0d: watchdog", cycle);
-      for (int c = 0; c < CARRIERS; c++)
-        $display("carrier %0d: %0d beats unsent, %0d windows unchecked", c, stream[c].beats.size(), model[c].closed.size());
-      $display("%0d stored beats unsent, packet %0d", answers.size(), packet_active);
-      $display("BENCH FAIL watchdog");
-      $finish;
-    end
+    if (cycle > watchdog_cycles)
+      stop_on_watchdog($sformatf("%0d cycles", watchdog_cycles));
     if (in_reset || scrambling) begin
       if (in_reset && edges_in_reset >= (test_mode ? 1 : 2))
         check_reset_outputs();
@@ -532,8 +716,11 @@ module llr_top_tb;
     $display("cycle %0d: reset released after %0d cycle in test mode", cycle, length);
   endtask
 
+  // Spare stored beats are left over, and the top takes them only with a later retransmission window
   function automatic bit busy();
-    bit result = packet_active || answers.size() > 0 || stored_presented;
+    bit result = packet_active || (stored_presented && !stored_beat.spare);
+    foreach (answers[n])
+      result = result || !answers[n].spare;
     for (int c = 0; c < CARRIERS; c++)
       result = result || stream[c].beats.size() > 0 || presented[c] || model[c].closed.size() > 0;
     return result;
@@ -706,7 +893,35 @@ module llr_top_tb;
     wait_idle();
   endtask
 
+  // One TTI of a carrier cut after the given windows, with fixed settings so that no LLR is held at 0
+  function automatic void add_windows(int carrier, int codes, int windows, bit retx);
+    llr_tti_plan plan = plan_for(codes, random.range(600, 3000), 20.0);
+    stream[carrier].add_config(codes, retx, 24, 15);
+    plan.length = 32 * windows;
+    stream[carrier].add_tti(plan);
+  endfunction
+
+  // Run a case to its end, or reset after a hang so that the next case starts clean
+  task automatic stream_case(string name);
+    int errors_before = errors;
+    hung = 0;
+    while (busy() && !hung)
+      @(posedge clk);
+    if (hung) begin
+      $display("cycle %0d: %s: harq_out hung, reset before the next case", cycle, name);
+      start_reset();
+      end_reset(16);
+      hung = 0;
+    end
+    if (errors == errors_before)
+      $display("cycle %0d: %s: every beat matches", cycle, name);
+    else
+      $display("cycle %0d: %s: %0d errors", cycle, name, errors - errors_before);
+  endtask
+
   task automatic test_tags();
+    int short_at [CARRIERS] = '{0, 2, 10, 7};
+    int broken_before;
     $display("tags: stored beats with wrong tags and with the error bit");
     out_ready_percent = 85;
     stored_pace = 75;
@@ -719,6 +934,55 @@ module llr_top_tb;
     wait_idle();
     if (stored_discarded == 0 || stored_errors == 0)
       fail("tags: no stored beat was discarded or flagged");
+
+    $display("tags: stored streams that break the rules, each followed by a retransmission window that keeps them");
+    broken_before = streams_broken;
+    out_ready_percent = 90;
+    wrong_percent = 0;
+    stored_error_percent = 0;
+
+    faults[0] = '{stream_fault(STREAM_LOSE, 3), stream_fault(STREAM_KEEP)};
+    add_windows(0, 2, 2, 1);
+    stream_case("lost: carrier 0, K = 2, stored beat 3 lost");
+
+    faults[1] = '{stream_fault(STREAM_LOSE, 3), stream_fault(STREAM_KEEP)};
+    add_windows(1, 1, 2, 1);
+    stream_case("lost_last: carrier 1, K = 1, the tlast beat lost");
+
+    faults[2] = '{stream_fault(STREAM_EXTRA), stream_fault(STREAM_KEEP)};
+    add_windows(2, 3, 1, 1);
+    add_windows(2, 3, 1, 0);
+    add_windows(2, 3, 1, 1);
+    stream_case("long: carrier 2, K = 3, one beat more, a new-data window before the next retransmission");
+
+    faults[3] = '{stream_fault(STREAM_REPEAT, 4), stream_fault(STREAM_KEEP)};
+    add_windows(3, 2, 2, 1);
+    stream_case("repeat: carrier 3, K = 2, stored beat 4 sent twice");
+
+    faults[0] = '{stream_fault(STREAM_TRAIL, 1), stream_fault(STREAM_KEEP)};
+    add_windows(0, 1, 2, 1);
+    stream_case("back_to_back: carrier 0, K = 1, tlast on stored beat 1 with beats 2 and 3 still sent");
+
+    for (int c = 0; c < CARRIERS; c++) begin
+      faults[c] = '{stream_fault(STREAM_SHORT, short_at[c]), stream_fault(STREAM_KEEP)};
+      add_windows(c, c + 1, 2, 1);
+    end
+    stream_case("short: every carrier at once, K = 1 to 4, tlast on stored beat 0, 2, 10 and 7");
+
+    faults[2] = '{stream_fault(STREAM_STOP, 0), stream_fault(STREAM_KEEP)};
+    add_windows(2, 1, 2, 1);
+    stream_case("silent: carrier 2, K = 1, no stored beat");
+
+    faults[3] = '{stream_fault(STREAM_STRAY, 5), stream_fault(STREAM_KEEP)};
+    add_windows(3, 2, 2, 1);
+    stream_case("stray: carrier 3, K = 2, stops after 5 stored beats, a beat for another TTI during the wait");
+
+    faults[1] = '{stream_fault(STREAM_PAUSE, 2), stream_fault(STREAM_KEEP)};
+    add_windows(1, 1, 2, 1);
+    stream_case("pause: carrier 1, K = 1, stored beat 2 offered after 3,990 idle cycles");
+
+    if (streams_broken - broken_before != 12 || timeouts != 3)
+      fail($sformatf("tags: %0d streams broken and %0d timed out, 12 and 3 planned", streams_broken - broken_before, timeouts));
   endtask
 
   // The write side's error cases on one carrier, returning the breaches and windows in error that they make
@@ -827,6 +1091,7 @@ module llr_top_tb;
     stored_pace = random.range(30, 100);
     wrong_percent = random.range(0, 5);
     stored_error_percent = random.range(0, 5);
+    fault_percent = 10;
     for (int c = 0; c < CARRIERS; c++) begin
       int codes = 0;
       symbols[c] = 0;
@@ -1077,6 +1342,7 @@ module llr_top_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     random = new(seed * 7919 + 17);
+    fault_random = new(seed * 104729 + 3);
     for (int c = 0; c < CARRIERS; c++) begin
       model[c] = new(c);
       stream[c] = new(seed * 4 + c);
@@ -1111,6 +1377,11 @@ module llr_top_tb;
     latency_max = 0;
     latency_samples = 0;
     later_tags = 0;
+    fault_percent = 0;
+    hung = 0;
+    streams_broken = 0;
+    ended_beats = 0;
+    timeouts = 0;
     clear_state();
     $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
 
@@ -1151,6 +1422,12 @@ module llr_top_tb;
     wait_cycles(500);
     if (busy())
       fail("windows or stored beats left at the end");
+
+    // Count spare beats that the top took after the last window as discarded
+    while (taken.size() > 0 && taken[0].spare) begin
+      void'(taken.pop_front());
+      stored_discarded++;
+    end
     if (taken.size() != 0)
       fail($sformatf("%0d stored beats taken but never combined", taken.size()));
     if (stored_used + stored_discarded != stored_sent)
@@ -1159,6 +1436,9 @@ module llr_top_tb;
       $display("carrier %0d: %0d windows checked, %0d symbols in its model", c, windows_checked[c], model[c].counts.symbols);
     $display("checked %0d headers, %0d data beats, %0d retransmission windows, %0d stored beats combined, %0d discarded",
              headers, data_beats, retx_windows, stored_used, stored_discarded);
+    if (streams_broken > 0)
+      $display("%0d stored streams broken: %0d data beats without a stored beat, %0d streams timed out", streams_broken,
+               ended_beats, timeouts);
     if (headers == 0)
       fail("no window was checked");
     if (test_name == "workload") begin
