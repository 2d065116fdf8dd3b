// Top-level testbench

module llr_top_tb;

  import llr_model_pkg::*;
  import llr_stimulus_pkg::*;

  localparam int CARRIERS = 4;
  localparam int ERROR_LIMIT = 20;

  // Take the combine latency bound as the time that a timed-out data beat needs to reach harq_out
  localparam int WAIT_SLACK = 5;
  localparam int HANG_CYCLES = 4 * STORED_WAIT;
  localparam int STORED_PAUSE = 3990;
  localparam int STRAY_DELAY = 2000;
  localparam int STORED_LATE = STORED_WAIT + 200;
  localparam int SLOW_DELAY = 3900;

  typedef struct packed {
    logic [255:0] data;
    logic [10:0]  user;
    logic         last;
    logic         wrong;
    logic         spare;
    int           hold;
    int           late;
    longint       taken;
  } stored_t;

  // Clock
  logic clk = 1'b0;
  real period_ns = 0.889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Top ports
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = 20'd0;
  logic [19:0]  scan_out;
  logic         sym_valid [CARRIERS];
  logic         sym_ready [CARRIERS];
  logic [15:0]  sym_i [CARRIERS];
  logic [15:0]  sym_q [CARRIERS];
  logic [3:0]   sym_code [CARRIERS];
  logic [1:0]   sym_tag [CARRIERS];
  logic         harq_in_tvalid = 1'b0;
  logic         harq_in_tready;
  logic [255:0] harq_in_tdata = '0;
  logic         harq_in_tlast = 1'b0;
  logic [10:0]  harq_in_tuser = '0;
  logic         harq_out_tvalid;
  logic         harq_out_tready = 1'b0;
  logic [255:0] harq_out_tdata;
  logic         harq_out_tlast;
  logic [12:0]  harq_out_tuser;

  llr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sym0_valid      (sym_valid[0]),
    .sym0_ready      (sym_ready[0]),
    .sym0_i          (sym_i[0]),
    .sym0_q          (sym_q[0]),
    .sym0_code       (sym_code[0]),
    .sym0_tag        (sym_tag[0]),
    .sym1_valid      (sym_valid[1]),
    .sym1_ready      (sym_ready[1]),
    .sym1_i          (sym_i[1]),
    .sym1_q          (sym_q[1]),
    .sym1_code       (sym_code[1]),
    .sym1_tag        (sym_tag[1]),
    .sym2_valid      (sym_valid[2]),
    .sym2_ready      (sym_ready[2]),
    .sym2_i          (sym_i[2]),
    .sym2_q          (sym_q[2]),
    .sym2_code       (sym_code[2]),
    .sym2_tag        (sym_tag[2]),
    .sym3_valid      (sym_valid[3]),
    .sym3_ready      (sym_ready[3]),
    .sym3_i          (sym_i[3]),
    .sym3_q          (sym_q[3]),
    .sym3_code       (sym_code[3]),
    .sym3_tag        (sym_tag[3]),
    .harq_in_tvalid  (harq_in_tvalid),
    .harq_in_tready  (harq_in_tready),
    .harq_in_tdata   (harq_in_tdata),
    .harq_in_tlast   (harq_in_tlast),
    .harq_in_tuser   (harq_in_tuser),
    .harq_out_tvalid (harq_out_tvalid),
    .harq_out_tready (harq_out_tready),
    .harq_out_tdata  (harq_out_tdata),
    .harq_out_tlast  (harq_out_tlast),
    .harq_out_tuser  (harq_out_tuser)
  );

  // Bench state
  string test_name;
  int seed;
  longint cycle = 0;
  longint watchdog_cycles;
  int errors = 0;
  llr_random random;
  llr_carrier_model model [CARRIERS];
  llr_stream stream [CARRIERS];

  bit presented [CARRIERS];
  beat_t presented_beat [CARRIERS];
  int idle_left [CARRIERS];
  bit hold_carrier [CARRIERS];
  int gap_percent [CARRIERS];
  int gap_max [CARRIERS];
  longint first_offer [CARRIERS];

  bit in_reset;
  bit scrambling;
  int edges_in_reset;
  int resets_done;
  longint release_cycle;
  bit ready_seen [CARRIERS];
  bit stored_ready_seen;

  int out_ready_percent;
  longint stall_until;
  longint last_ready_low;
  bit out_was_waiting;
  logic [255:0] out_held_data;
  logic [12:0] out_held_user;
  logic out_held_last;

  stored_t answers [$];
  stored_t taken [$];
  bit stored_presented;
  stored_t stored_beat;
  int stored_pace;
  int stored_delay;
  longint stored_taken_cycle;
  bit stored_taken_now;
  int wrong_percent;
  int stored_error_percent;
  int stored_sent;
  int stored_used;
  int stored_discarded;
  int stored_errors;

  llr_random fault_random;
  stream_fault_t faults [CARRIERS][$];
  int fault_percent;
  stored_t stream_list [$];
  llr_stream_match packet_match;
  longint out_low_run;
  longint wait_run;
  longint offer_wait_run;
  int flagged_beats;
  bit hung;
  int streams_broken;
  int ended_beats;
  int timeouts;

  bit packet_active;
  int packet_carrier;
  int packet_beat;
  llr_model_window packet_window;
  int windows_checked [CARRIERS];
  int windows_in_error [CARRIERS];
  int retx_windows;
  int data_beats;
  int headers;
  int symbols_sent;
  longint latency_max;
  int latency_samples;
  int later_tags;
  int header_order [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Clear everything that reset discards
  function automatic void clear_state();
    for (int c = 0; c < CARRIERS; c++) begin
      model[c].reset();
      stream[c].beats.delete();
      presented[c] = 0;
      idle_left[c] = -1;
      first_offer[c] = -1;
    end
    for (int c = 0; c < CARRIERS; c++)
      faults[c].delete();
    header_order.delete();
    answers.delete();
    stored_sent -= taken.size();
    taken.delete();
    stored_presented = 0;
    packet_active = 0;
    packet_match = null;
    out_was_waiting = 0;
    out_low_run = 0;
    wait_run = 0;
    offer_wait_run = 0;
  endfunction

  function automatic void drive_random_inputs();
    for (int c = 0; c < CARRIERS; c++) begin
      sym_valid[c] = random.chance(50);
      sym_tag[c] = 2'(random.below(4));
      sym_code[c] = 4'(random.below(16));
      sym_i[c] = 16'(random.next());
      sym_q[c] = 16'(random.next());
    end
    harq_in_tvalid = random.chance(50);
    harq_in_tdata = random.bits256();
    harq_in_tuser = 11'(random.next());
    harq_in_tlast = random.chance(50);
    harq_out_tready = random.chance(50);
  endfunction

  // Symbol streams, valid held until ready
  function automatic void drive_symbols();
    for (int c = 0; c < CARRIERS; c++) begin
      if (!presented[c] && !hold_carrier[c] && stream[c].beats.size() > 0) begin
        if (idle_left[c] < 0) begin
          idle_left[c] = stream[c].beats[0].gap;
          if (gap_percent[c] > 0 && random.chance(gap_percent[c]))
            idle_left[c] += random.range(1, gap_max[c]);
        end
        if (idle_left[c] > 0) begin
          idle_left[c]--;
        end else begin
          presented_beat[c] = stream[c].beats.pop_front();
          presented[c] = 1;
          idle_left[c] = -1;
          if (first_offer[c] < 0)
            first_offer[c] = cycle;
        end
      end
      sym_valid[c] = presented[c];
      if (presented[c]) begin
        sym_tag[c] = 2'(presented_beat[c].kind);
        sym_code[c] = 4'(presented_beat[c].code);
        sym_i[c] = 16'(presented_beat[c].i);
        sym_q[c] = 16'(presented_beat[c].q);
      end else begin
        sym_tag[c] = 2'(random.below(4));
        sym_code[c] = 4'(random.below(16));
        sym_i[c] = 16'(random.next());
        sym_q[c] = 16'(random.next());
      end

      // Feed the model with each beat taken
      if (presented[c] && sym_ready[c]) begin
        beat_t beat = presented_beat[c];
        case (beat.kind)
          KIND_CONFIG: model[c].config_beat(beat.i & 15, beat.i[4], beat.q & 255, (beat.q >> 8) & 15);
          KIND_RESERVED: ;
          default: begin
            model[c].symbol_beat(beat.kind == KIND_FIRST, beat.code, beat.i, beat.q);
            symbols_sent++;
          end
        endcase
        presented[c] = 0;
      end
    end
  endfunction

  function automatic string fault_name(int kind);
    case (kind)
      STREAM_LOSE: return "loses a beat";
      STREAM_STOP: return "stops without tlast";
      STREAM_SHORT: return "ends with tlast";
      STREAM_TRAIL: return "has an early tlast";
      STREAM_EXTRA: return "runs one beat long";
      STREAM_REPEAT: return "repeats a beat";
      STREAM_PAUSE: return "pauses within the rules";
      STREAM_STRAY: return "stops, with a stray beat,";
      STREAM_LATE: return "resumes after the wait";
      default: return "keeps the rules";
    endcase
  endfunction

  // Index in stream_list of the window's own stored beat number position, skipping beats for other windows
  function automatic int stream_index(int position);
    int seen = 0;
    foreach (stream_list[n])
      if (!stream_list[n].wrong) begin
        if (seen == position)
          return n;
        seen++;
      end
    return stream_list.size();
  endfunction

  // Cut the stream before stored beat position, with the beats for other windows just ahead of it
  function automatic void cut_stream(int position);
    int at = stream_index(position);
    while (at > 0 && stream_list[at - 1].wrong)
      at--;
    while (stream_list.size() > at)
      void'(stream_list.pop_back());
  endfunction

  function automatic stream_fault_t next_fault(int carrier, int beats);
    int kind;
    if (faults[carrier].size() > 0)
      return faults[carrier].pop_front();
    if (fault_percent == 0 || !fault_random.chance(fault_percent))
      return stream_fault(STREAM_KEEP);
    kind = fault_random.range(STREAM_LOSE, STREAM_REPEAT);
    case (kind)
      STREAM_SHORT, STREAM_TRAIL: return stream_fault(kind, fault_random.below(beats - 1));
      STREAM_EXTRA: return stream_fault(kind);
      default: return stream_fault(kind, fault_random.below(beats));
    endcase
  endfunction

  // Break the window's stored stream as planned
  function automatic void break_stream(stream_fault_t fault, int carrier, int window, int tti, int beats);
    int at = stream_index(fault.position);
    stored_t entry;
    case (fault.kind)
      STREAM_LOSE: stream_list.delete(at);
      STREAM_STOP, STREAM_STRAY: cut_stream(fault.position);
      STREAM_SHORT: begin
        stream_list[at].last = 1;
        cut_stream(fault.position + 1);
      end
      STREAM_TRAIL: stream_list[at].last = 1;
      STREAM_EXTRA: begin
        stream_list[stream_index(beats - 1)].last = 0;
        entry.data = fault_random.bits256();
        entry.user = stored_user(carrier, window, tti, 0);
        entry.last = 1;
        entry.wrong = 0;
        entry.spare = 0;
        entry.hold = 0;
        entry.late = 0;
        entry.taken = -1;
        stream_list.push_back(entry);
      end
      STREAM_REPEAT: stream_list.insert(at + 1, stream_list[at]);
      STREAM_PAUSE: stream_list[at].hold = STORED_PAUSE;
      STREAM_LATE: stream_list[at].late = STORED_LATE;
      default: ;
    endcase

    // Send a beat for another TTI while the top waits for the beat that never comes
    if (fault.kind == STREAM_STRAY) begin
      entry.data = fault_random.bits256();
      entry.user = stored_user(carrier, window, (tti + 8) % 16, 0);
      entry.last = 1;
      entry.wrong = 1;
      entry.spare = 0;
      entry.hold = STRAY_DELAY;
      entry.late = 0;
      entry.taken = -1;
      stream_list.push_back(entry);
    end
  endfunction

  // Answer a retransmission header with its stored beats
  function automatic void answer(int carrier, int window, int tti, int codes);
    stream_fault_t fault = next_fault(carrier, 4 * codes);
    bit last [$];
    int matched = 0;

    // Lead with a beat tagged for the carrier's next window, which the top must discard
    if (later_tags > 0) begin
      stored_t early;
      later_tags--;
      early.data = random.bits256();
      early.user = stored_user(carrier, (window + 1) % 16, tti, 0);
      early.last = 0;
      early.wrong = 1;
      early.spare = 0;
      early.hold = 0;
      early.late = 0;
      early.taken = -1;
      answers.push_back(early);
    end

    stream_list.delete();
    for (int beat = 0; beat < 4 * codes; beat++) begin
      stored_t entry;
      entry.spare = 0;
      entry.hold = 0;
      entry.late = 0;
      if (wrong_percent > 0 && random.chance(wrong_percent)) begin
        int field = random.below(3);
        int wrong_carrier = (field == 0) ? (carrier + random.range(1, 3)) % 4 : carrier;
        int wrong_window = (field == 1) ? (window + random.range(1, 15)) % 16 : window;
        int wrong_tti = (field == 2) ? (tti + random.range(1, 15)) % 16 : tti;
        entry.data = random.bits256();
        entry.user = stored_user(wrong_carrier, wrong_window, wrong_tti, random.chance(50));
        entry.last = random.chance(50);
        entry.wrong = 1;
        entry.taken = -1;
        stream_list.push_back(entry);
      end
      entry.data = random.bits256();
      if (random.chance(10))
        for (int k = 0; k < 48; k++)
          entry.data[5*k +: 5] = random.chance(50) ? 5'd15 : 5'h10;
      entry.user = stored_user(carrier, window, tti, stored_error_percent > 0 && random.chance(stored_error_percent));
      entry.last = beat == 4 * codes - 1;
      entry.wrong = 0;
      entry.taken = -1;
      stream_list.push_back(entry);
    end
    break_stream(fault, carrier, window, tti, 4 * codes);

    // Pair the data beats with the stream as it will be sent
    foreach (stream_list[n])
      if (!stream_list[n].wrong)
        last.push_back(stream_list[n].last);

    // Beats sent after the wait has ended the stream are left over
    if (fault.kind == STREAM_LATE)
      while (last.size() > fault.position)
        void'(last.pop_back());
    packet_match = new(4 * codes, last);
    foreach (stream_list[n]) begin
      if (!stream_list[n].wrong) begin
        stream_list[n].spare = matched >= packet_match.spare_from;
        matched++;
      end
      answers.push_back(stream_list[n]);
    end
    if (fault.kind != STREAM_KEEP) begin
      streams_broken++;
      $display("cycle %0d: carrier %0d window %0d TTI %0d, stored stream %s at %0d: %0d stored beats, %0d spare, ends at data beat %0d, times out at %0d",
               cycle, carrier, window, tti, fault_name(fault.kind), fault.position, matched, matched - packet_match.spare_from,
               packet_match.ended_at, packet_match.timeout_beat);
    end
  endfunction

  // Decide whether the controller offers its next stored beat in this cycle
  function automatic bit stored_due();
    if (answers[0].hold > 0)
      return out_low_run >= answers[0].hold;
    if (answers[0].late > 0)
      return cycle - stored_taken_cycle >= answers[0].late;
    if (stored_delay > 0)
      return wait_run >= stored_delay;
    return random.below(100) < stored_pace;
  endfunction

  // HARQ controller: stored beats only on request, in request order
  function automatic void drive_stored();
    if (!stored_presented && answers.size() > 0 && stored_due()) begin
      stored_beat = answers.pop_front();
      stored_presented = 1;
    end
    harq_in_tvalid = stored_presented;
    if (stored_presented) begin
      harq_in_tdata = stored_beat.data;
      harq_in_tuser = stored_beat.user;
      harq_in_tlast = stored_beat.last;
    end else begin
      harq_in_tdata = random.bits256();
      harq_in_tuser = 11'(random.next());
      harq_in_tlast = random.chance(50);
    end
    stored_taken_now = stored_presented && harq_in_tready;
    if (stored_taken_now) begin
      stored_beat.taken = cycle;
      stored_taken_cycle = cycle;
      taken.push_back(stored_beat);
      stored_presented = 0;
      stored_sent++;
    end
  endfunction

  // Stored beat for a data beat, discarding others in order
  function automatic bit next_stored(int carrier, int window, int tti, output stored_t found);
    while (taken.size() > 0) begin
      stored_t entry = taken.pop_front();
      if (entry.user[1:0] == 2'(carrier) && entry.user[5:2] == 4'(window) && entry.user[9:6] == 4'(tti)) begin
        found = entry;
        return 1;
      end
      if (!entry.wrong && !entry.spare)
        fail($sformatf("stored beat for carrier %0d window %0d TTI %0d discarded while combining carrier %0d window %0d TTI %0d",
                       entry.user[1:0], entry.user[5:2], entry.user[9:6], carrier, window, tti));
      stored_discarded++;
    end
    return 0;
  endfunction

  // One beat taken on harq_out, against the model
  function automatic void check_output();
    int carrier = harq_out_tuser[2:1];
    if (harq_out_tuser[0]) begin
      logic [12:0] wanted;
      if (packet_active)
        fail($sformatf("header of carrier %0d inside the packet of carrier %0d", carrier, packet_carrier));
      if (model[carrier].closed.size() == 0) begin
        fail($sformatf("header of carrier %0d with no window expected: tuser %h", carrier, harq_out_tuser));
        packet_active = 0;
        return;
      end
      packet_window = model[carrier].closed.pop_front();
      packet_carrier = carrier;
      packet_beat = 0;
      packet_active = 1;
      headers++;
      header_order.push_back(carrier);
      wanted = output_user(carrier, 1, packet_window.retx, packet_window.error, packet_window.window, packet_window.tti);
      if (harq_out_tuser != wanted || harq_out_tdata != header_data(packet_window.codes) || harq_out_tlast)
        fail($sformatf("carrier %0d header: tuser %h tdata %h tlast %0d, model tuser %h K %0d", carrier, harq_out_tuser,
                       harq_out_tdata, harq_out_tlast, wanted, packet_window.codes));
      packet_match = null;
      if (packet_window.retx)
        answer(carrier, packet_window.window, packet_window.tti, packet_window.codes);
      return;
    end

    if (!packet_active) begin
      fail($sformatf("data beat of carrier %0d outside a packet", carrier));
      return;
    end
    begin
      logic [255:0] wanted_data = {16'd0, packet_window.words[packet_beat]};
      logic [12:0] wanted_user;
      bit beat_error = packet_window.error;
      bit last = packet_beat == packet_window.beats() - 1;
      bit timed_out = packet_match != null && packet_beat == packet_match.timeout_beat;

      // Only the beat at which a stream without tlast ends may follow a full wait
      if (timed_out && (offer_wait_run < STORED_WAIT || offer_wait_run > STORED_WAIT + WAIT_SLACK))
        fail($sformatf("carrier %0d window %0d beat %0d ends a stream without tlast after a wait of %0d cycles, not %0d to %0d",
                       packet_carrier, packet_window.window, packet_beat, offer_wait_run, STORED_WAIT, STORED_WAIT + WAIT_SLACK));
      if (!timed_out && offer_wait_run >= STORED_WAIT)
        fail($sformatf("carrier %0d window %0d beat %0d offered after a wait of %0d cycles", packet_carrier,
                       packet_window.window, packet_beat, offer_wait_run));

      if (packet_window.retx && packet_match.stored[packet_beat] < 0) begin
        // The stream has ended, so the word leaves as if its stored beat had the error bit
        wanted_data = combine(packet_window.words[packet_beat], '0, 1);
        beat_error = 1;
        ended_beats++;
        if (timed_out) begin
          timeouts++;
          $display("cycle %0d: carrier %0d window %0d beat %0d timed out after a wait of %0d cycles", cycle, packet_carrier,
                   packet_window.window, packet_beat, offer_wait_run);
        end
      end else if (packet_window.retx) begin
        stored_t stored;
        if (!next_stored(packet_carrier, packet_window.window, packet_window.tti, stored)) begin
          fail($sformatf("carrier %0d window %0d beat %0d combined before its stored beat was taken", packet_carrier,
                         packet_window.window, packet_beat));
        end else begin
          wanted_data = combine(packet_window.words[packet_beat], stored.data[239:0], stored.user[10]);
          beat_error = beat_error | stored.user[10];
          stored_used++;
          if (stored.user[10])
            stored_errors++;
          if (last_ready_low < stored.taken) begin
            latency_samples++;
            if (cycle - stored.taken > latency_max)
              latency_max = cycle - stored.taken;
          end
        end
      end
      wanted_user = output_user(packet_carrier, 0, packet_window.retx, beat_error, packet_window.window, packet_window.tti);
      if (harq_out_tdata != wanted_data || harq_out_tuser != wanted_user || harq_out_tlast != last)
        fail($sformatf("carrier %0d window %0d TTI %0d beat %0d: tuser %h tlast %0d tdata %h, model tuser %h tlast %0d tdata %h",
                       packet_carrier, packet_window.window, packet_window.tti, packet_beat, harq_out_tuser, harq_out_tlast,
                       harq_out_tdata, wanted_user, last, wanted_data));
      if (harq_out_tuser[4])
        flagged_beats++;
      data_beats++;
      packet_beat++;
      if (last) begin
        packet_active = 0;
        windows_checked[packet_carrier]++;
        if (packet_window.error)
          windows_in_error[packet_carrier]++;
        if (packet_window.retx)
          retx_windows++;
        $display("cycle %0d: carrier %0d window %0d of TTI %0d, K %0d, retx %0d, error %0d, %0d beats match", cycle,
                 packet_carrier, packet_window.window, packet_window.tti, packet_window.codes, packet_window.retx,
                 packet_window.error, packet_window.beats());
      end
    end
  endfunction

  function automatic void stop_on_watchdog(string cause);
    $display("ERROR cycle %0d: watchdog, %s", cycle, cause);
    for (int c = 0; c < CARRIERS; c++)
      $display("carrier %0d: %0d beats unsent, %0d windows unchecked", c, stream[c].beats.size(), model[c].closed.size());
    $display("%0d stored beats unsent, packet %0d", answers.size(), packet_active);
    $display("BENCH FAIL watchdog");
    $finish;
  endfunction

  // Combined beats out, with the AXI4-Stream hold rule
  function automatic void monitor_output();
    if (out_was_waiting && (!harq_out_tvalid || harq_out_tdata != out_held_data || harq_out_tuser != out_held_user ||
                            harq_out_tlast != out_held_last))
      fail("harq_out beat changed or withdrawn while harq_out_tready was low");

    // Count idle cycles on harq_out, and the wait that ends a stored stream without tlast.
    // Every stored beat taken restarts the wait, whatever its tags.
    if (!harq_out_tvalid) begin
      out_low_run++;
      wait_run = stored_taken_now ? 0 : wait_run + 1;
      if (packet_active && wait_run == STORED_WAIT + WAIT_SLACK + 1) begin
        fail($sformatf("carrier %0d window %0d beat %0d: wait of %0d cycles inside the window", packet_carrier,
                       packet_window.window, packet_beat, wait_run));
        hung = 1;
      end
      if (packet_active && out_low_run == HANG_CYCLES)
        stop_on_watchdog($sformatf("harq_out idle for %0d cycles inside a window", out_low_run));
    end else if (!out_was_waiting) begin
      offer_wait_run = wait_run;
      out_low_run = 0;
      wait_run = 0;
    end
    if (cycle < stall_until)
      harq_out_tready = 0;
    else
      harq_out_tready = random.below(100) < out_ready_percent;
    if (!harq_out_tready)
      last_ready_low = cycle;
    out_was_waiting = harq_out_tvalid && !harq_out_tready;
    out_held_data = harq_out_tdata;
    out_held_user = harq_out_tuser;
    out_held_last = harq_out_tlast;
    if (harq_out_tvalid && harq_out_tready)
      check_output();
  endfunction

  // Outputs that must be low while reset is held
  function automatic void check_reset_outputs();
    for (int c = 0; c < CARRIERS; c++)
      if (sym_ready[c] !== 1'b0)
        fail($sformatf("sym%0d_ready high during reset", c));
    if (harq_in_tready !== 1'b0)
      fail("harq_in_tready high during reset");
    if (harq_out_tvalid !== 1'b0)
      fail("harq_out_tvalid high during reset");
  endfunction

  // Readies must rise within 8 cycles of release
  function automatic void check_release();
    longint since = cycle - release_cycle;
    if (resets_done == 0 || since > 9)
      return;
    for (int c = 0; c < CARRIERS; c++)
      if (sym_ready[c])
        ready_seen[c] = 1;
    if (harq_in_tready)
      stored_ready_seen = 1;
    if (since == 9) begin
      for (int c = 0; c < CARRIERS; c++)
        if (!ready_seen[c])
          fail($sformatf("sym%0d_ready not high within 8 cycles of release", c));
      if (!stored_ready_seen)
        fail("harq_in_tready not high within 8 cycles of release");
    end
  endfunction

  always @(posedge clk)
    if (in_reset)
      edges_in_reset++;

  // One bench cycle, on the falling edge
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      stop_on_watchdog($sformatf("%0d cycles", watchdog_cycles));
    if (in_reset || scrambling) begin
      if (in_reset && edges_in_reset >= (test_mode ? 1 : 2))
        check_reset_outputs();
      drive_random_inputs();
    end else if (resets_done > 0) begin
      check_release();
      drive_stored();
      monitor_output();
      drive_symbols();
    end
  end

  // Sequencing, on the rising edge so that the bench cycle sees it next

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset at a random point within a cycle, since rst_n is asynchronous
  task automatic start_reset();
    @(negedge clk);
    #(period_ns * (0.05 + 0.4 * random.below(100) / 100.0));
    rst_n = 0;
    in_reset = 1;
    edges_in_reset = 0;
    clear_state();
    $display("cycle %0d: reset asserted", cycle);
  endtask

  task automatic end_reset(int length);
    while (edges_in_reset <= length)
      @(posedge clk);
    #(period_ns * (0.05 + 0.4 * random.below(100) / 100.0));
    rst_n = 1;
    in_reset = 0;
    resets_done++;
    release_cycle = cycle;
    for (int c = 0; c < CARRIERS; c++)
      ready_seen[c] = 0;
    stored_ready_seen = 0;
    $display("cycle %0d: reset released after %0d cycles", cycle, length);
  endtask

  // Reset in step with clk, as the tester drives it when test_mode bypasses the synchronizer
  task automatic start_test_reset();
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 0;
    in_reset = 1;
    edges_in_reset = 0;
    clear_state();
    $display("cycle %0d: reset asserted in test mode", cycle);
  endtask

  task automatic end_test_reset(int length);
    repeat (length)
      @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    in_reset = 0;
    resets_done++;
    release_cycle = cycle;
    for (int c = 0; c < CARRIERS; c++)
      ready_seen[c] = 0;
    stored_ready_seen = 0;
    $display("cycle %0d: reset released after %0d cycle in test mode", cycle, length);
  endtask

  // Spare stored beats are left over, and the top takes them only with a later retransmission window
  function automatic bit busy();
    bit result = packet_active || (stored_presented && !stored_beat.spare);
    foreach (answers[n])
      result = result || !answers[n].spare;
    for (int c = 0; c < CARRIERS; c++)
      result = result || stream[c].beats.size() > 0 || presented[c] || model[c].closed.size() > 0;
    return result;
  endfunction

  task automatic wait_idle();
    while (busy())
      @(posedge clk);
  endtask

  function automatic llr_tti_plan plan_for(int codes, int amplitude, real snr_db);
    llr_tti_plan plan = new(codes);
    plan.set_kinds(kind(amplitude, sigma_for(amplitude, snr_db)));
    return plan;
  endfunction

  function automatic llr_tti_plan random_plan(int codes);
    llr_tti_plan plan = new(codes);
    for (int window = 0; window < 15; window++) begin
      int amplitude = random.range(0, 4700);
      int sigma = random.chance(20) ? 0 : random.range(0, amplitude / 2 + 300);
      plan.kinds[window] = kind(amplitude, sigma, random.chance(20));
    end
    plan.order = random.below(3);
    return plan;
  endfunction

  function automatic void add_config(int carrier, int codes, bit retx, int gap = 0);
    stream[carrier].add_config(codes, retx, random.chance(20) ? random.range(0, 255) : random.range(8, 64),
                               random.chance(20) ? random.range(0, 15) : 15, gap);
  endfunction

  // Full TTIs of one carrier with the retransmission flag toggling
  function automatic void add_ttis(int carrier, int codes, int count, int length_last, bit retx_first, real snr_db);
    for (int tti = 0; tti < count; tti++) begin
      llr_tti_plan plan = plan_for(codes, random.range(600, 3000), snr_db);
      add_config(carrier, codes, retx_first ^ tti[0]);
      plan.order = random.below(3);
      if (tti == count - 1)
        plan.length = length_last;
      stream[carrier].add_tti(plan);
    end
  endfunction

  // Tests

  task automatic test_workload();
    $display("workload: four carriers, retransmissions every other TTI, stored beats at a random pace");
    out_ready_percent = 100;
    stored_pace = 80;
    add_ttis(0, 15, 2, 96, 0, 20.0);
    add_ttis(1, 6, 3, 480, 1, 20.0);
    add_ttis(2, 3, 5, 480, 0, 20.0);
    add_ttis(3, 2, 8, 480, 1, 20.0);
    wait_idle();
  endtask

  task automatic test_dr02();
    llr_tti_plan plan;
    int steps [3] = '{15, 0, 15};
    $display("dr02: retx toggling every TTI, codes 15, 0, 15, configuration and first symbol back to back, long stalls");
    out_ready_percent = 90;
    stored_pace = 70;
    for (int tti = 0; tti < 3; tti++) begin
      add_config(0, steps[tti], tti % 2 == 0, 0);
      plan = plan_for(steps[tti], 1000, 20.0);
      if (tti == 2)
        plan.length = 64;
      stream[0].add_tti(plan);
    end
    for (int carrier = 1; carrier < CARRIERS; carrier++)
      for (int tti = 0; tti < 8; tti++) begin
        int codes = (tti % 3 == 1) ? 0 : carrier;
        add_config(carrier, codes, tti % 2 == 0, 0);
        plan = plan_for(codes, 1500, 20.0);
        plan.order = ORDER_RANDOM;
        stream[carrier].add_tti(plan);
      end

    // Stall harq_out for 1000 cycles at several points of the drain
    for (int stall = 0; stall < 4; stall++) begin
      int seen = headers;
      while (headers < seen + 5 + 7 * stall)
        @(posedge clk);
      stall_until = cycle + 1000;
      $display("cycle %0d: harq_out_tready low for 1000 cycles", cycle);
      wait_cycles(1000);
    end
    wait_idle();
  endtask

  task automatic test_stall();
    $display("stall: harq_out_tready low for 600 cycles at a time, random gaps per carrier");
    out_ready_percent = 95;
    stored_pace = 60;
    for (int c = 0; c < CARRIERS; c++) begin
      gap_percent[c] = 5 * c;
      gap_max[c] = 10 * (c + 1);
    end
    add_ttis(0, 4, 2, 128, 1, 20.0);
    add_ttis(1, 2, 3, 480, 0, 15.0);
    add_ttis(2, 5, 1, 480, 1, 25.0);
    add_ttis(3, 1, 5, 480, 0, 20.0);
    for (int stall = 0; stall < 5; stall++) begin
      wait_cycles(random.range(300, 1500));
      stall_until = cycle + 600;
      $display("cycle %0d: harq_out_tready low for 600 cycles", cycle);
      wait_cycles(600);
    end
    wait_idle();
  endtask

  task automatic test_reset();
    $display("reset: random start, minimum resets in mid-traffic with harq_out stalled and with a carrier stalled");
    out_ready_percent = 90;
    stored_pace = 70;
    for (int round = 0; round < 3; round++) begin
      add_ttis(0, 2, 2, 480, 1, 20.0);
      add_ttis(1, 1, 3, 480, 0, 20.0);
      add_ttis(2, 3, 1, 480, 1, 20.0);
      add_ttis(3, 4, 1, 480, 1, 20.0);
      if (round == 0) begin
        // Stall harq_out with beats inside
        wait_cycles(random.range(700, 900));
        stall_until = cycle + 100000;
        wait_cycles(400);
      end else if (round == 1) begin
        // Stop carrier 2 in the middle of a window
        wait_cycles(random.range(300, 500));
        hold_carrier[2] = 1;
        wait_cycles(random.range(200, 400));
      end else begin
        wait_cycles(random.range(100, 1500));
      end
      $display("cycle %0d: reset in mid-traffic, harq_out_tvalid %0d, harq_out_tready %0d, packet %0d", cycle,
               harq_out_tvalid, harq_out_tready, packet_active);
      start_reset();
      stall_until = 0;
      hold_carrier[2] = 0;

      // Offer new traffic in the first cycle after release
      for (int c = 0; c < CARRIERS; c++)
        add_ttis(c, c + 1, 1, 160, c[0], 20.0);
      end_reset(16);
      wait_cycles(12);
      for (int c = 0; c < CARRIERS; c++)
        if (first_offer[c] != release_cycle + 1)
          fail($sformatf("carrier %0d first offered %0d cycles after release", c, first_offer[c] - release_cycle));
      wait_idle();
    end
  endtask

  task automatic test_race();
    llr_tti_plan plan;
    $display("race: carriers 0 and 1 retransmit with K = 15 and K = 1, carrier 1 finishing first");
    out_ready_percent = 100;
    stored_pace = 50;
    add_config(0, 15, 1);
    plan = plan_for(15, 1000, 20.0);
    plan.length = 96;
    stream[0].add_tti(plan);
    add_config(1, 1, 1);
    plan = plan_for(1, 1000, 20.0);
    stream[1].add_tti(plan);
    add_config(1, 1, 1);
    plan = plan_for(1, 2000, 20.0);
    plan.length = 64;
    stream[1].add_tti(plan);
    add_ttis(3, 1, 1, 200, 1, 20.0);
    wait_idle();
  endtask

  // One TTI of a carrier cut after the given windows, with fixed settings so that no LLR is held at 0
  function automatic void add_windows(int carrier, int codes, int windows, bit retx);
    llr_tti_plan plan = plan_for(codes, random.range(600, 3000), 20.0);
    stream[carrier].add_config(codes, retx, 24, 15);
    plan.length = 32 * windows;
    stream[carrier].add_tti(plan);
  endfunction

  // Run a case to its end, or reset after a hang so that the next case starts clean
  task automatic stream_case(string name, longint limit = 0);
    int errors_before = errors;
    longint start = cycle;
    hung = 0;
    while (busy() && !hung) begin
      if (limit > 0 && cycle - start >= limit) begin
        fail($sformatf("%s: not done after %0d cycles, %0d stored beats unsent, harq_in_tready %0d", name, limit, answers.size(),
                       harq_in_tready));
        hung = 1;
        break;
      end
      @(posedge clk);
    end
    if (hung) begin
      $display("cycle %0d: %s: stopped, reset before the next case", cycle, name);
      start_reset();
      end_reset(16);
      hung = 0;
    end
    if (errors == errors_before)
      $display("cycle %0d: %s: every beat matches", cycle, name);
    else
      $display("cycle %0d: %s: %0d errors", cycle, name, errors - errors_before);
  endtask

  task automatic test_tags();
    int short_at [CARRIERS] = '{0, 2, 10, 7};
    int broken_before;
    $display("tags: stored beats with wrong tags and with the error bit");
    out_ready_percent = 85;
    stored_pace = 75;
    wrong_percent = 8;
    stored_error_percent = 10;
    add_ttis(0, 3, 2, 480, 1, 20.0);
    add_ttis(1, 1, 3, 480, 1, 20.0);
    add_ttis(2, 2, 1, 480, 1, 20.0);
    add_ttis(3, 4, 1, 320, 1, 20.0);
    wait_idle();
    if (stored_discarded == 0 || stored_errors == 0)
      fail("tags: no stored beat was discarded or flagged");

    $display("tags: stored streams that break the rules, each followed by a retransmission window that keeps them");
    broken_before = streams_broken;
    out_ready_percent = 90;
    wrong_percent = 0;
    stored_error_percent = 0;

    faults[0] = '{stream_fault(STREAM_LOSE, 3), stream_fault(STREAM_KEEP)};
    add_windows(0, 2, 2, 1);
    stream_case("lost: carrier 0, K = 2, stored beat 3 lost");

    faults[1] = '{stream_fault(STREAM_LOSE, 3), stream_fault(STREAM_KEEP)};
    add_windows(1, 1, 2, 1);
    stream_case("lost_last: carrier 1, K = 1, the tlast beat lost");

    faults[2] = '{stream_fault(STREAM_EXTRA), stream_fault(STREAM_KEEP)};
    add_windows(2, 3, 1, 1);
    add_windows(2, 3, 1, 0);
    add_windows(2, 3, 1, 1);
    stream_case("long: carrier 2, K = 3, one beat more, a new-data window before the next retransmission");

    faults[3] = '{stream_fault(STREAM_REPEAT, 4), stream_fault(STREAM_KEEP)};
    add_windows(3, 2, 2, 1);
    stream_case("repeat: carrier 3, K = 2, stored beat 4 sent twice");

    faults[0] = '{stream_fault(STREAM_TRAIL, 1), stream_fault(STREAM_KEEP)};
    add_windows(0, 1, 2, 1);
    stream_case("back_to_back: carrier 0, K = 1, tlast on stored beat 1 with beats 2 and 3 still sent");

    for (int c = 0; c < CARRIERS; c++) begin
      faults[c] = '{stream_fault(STREAM_SHORT, short_at[c]), stream_fault(STREAM_KEEP)};
      add_windows(c, c + 1, 2, 1);
    end
    stream_case("short: every carrier at once, K = 1 to 4, tlast on stored beat 0, 2, 10 and 7");

    faults[2] = '{stream_fault(STREAM_STOP, 0), stream_fault(STREAM_KEEP)};
    add_windows(2, 1, 2, 1);
    stream_case("silent: carrier 2, K = 1, no stored beat");

    faults[3] = '{stream_fault(STREAM_STRAY, 5), stream_fault(STREAM_KEEP)};
    add_windows(3, 2, 2, 1);
    stream_case("stray: carrier 3, K = 2, stops after 5 stored beats, a beat for another TTI during the wait");

    faults[1] = '{stream_fault(STREAM_PAUSE, 2), stream_fault(STREAM_KEEP)};
    add_windows(1, 1, 2, 1);
    stream_case("pause: carrier 1, K = 1, stored beat 2 offered after 3,990 idle cycles");

    if (streams_broken - broken_before != 12 || timeouts != 3)
      fail($sformatf("tags: %0d streams broken and %0d timed out, 12 and 3 planned", streams_broken - broken_before, timeouts));

    $display("tags: a slow controller, each stored beat %0d cycles after harq_out_tvalid falls or its previous beat is taken",
             SLOW_DELAY);
    out_ready_percent = 100;
    stored_delay = SLOW_DELAY;

    faults[0] = '{stream_fault(STREAM_REPEAT, 1), stream_fault(STREAM_KEEP)};
    add_windows(0, 2, 2, 1);
    slow_case("slow_repeat: carrier 0, K = 2, stored beat 1 sent twice", 17);

    faults[0] = '{stream_fault(STREAM_EXTRA), stream_fault(STREAM_KEEP)};
    add_windows(0, 1, 2, 1);
    slow_case("slow_long: carrier 0, K = 1, one beat more", 9);

    faults[0] = '{stream_fault(STREAM_TRAIL, 0), stream_fault(STREAM_KEEP)};
    add_windows(0, 1, 2, 1);
    slow_case("slow_early: carrier 0, K = 1, tlast on stored beat 0 with beats 1 to 3 still sent", 8);

    faults[0] = '{stream_fault(STREAM_LATE, 2), stream_fault(STREAM_KEEP)};
    add_windows(0, 1, 2, 1);
    slow_case("slow_late: carrier 0, K = 1, stored beats 2 and 3 sent after the wait has ended the stream", 8);

    faults[0] = '{stream_fault(STREAM_REPEAT, 1)};
    add_windows(0, 1, 6, 1);
    slow_case("slow_chain: carrier 0, K = 1, stored beat 1 sent twice, then five retransmission windows", 25);
    stored_delay = 0;
  endtask

  // A broken stream followed by clean ones, with the slow controller. Only the data beats whose own
  // stream has ended may carry the error flag, so any later window that lost its stored beats shows here.
  task automatic slow_case(string name, int stored_beats);
    int flagged_before = flagged_beats;
    int ended_before = ended_beats;
    longint limit = longint'(stored_beats + 2) * (SLOW_DELAY + 100) + STORED_LATE;

    // Move the watchdog past the case's own limit
    watchdog_cycles = cycle + limit + HANG_CYCLES;
    stream_case(name, limit);
    if (flagged_beats - flagged_before != ended_beats - ended_before)
      fail($sformatf("%s: %0d data beats left with the error flag, %0d expected from the broken stream", name,
                     flagged_beats - flagged_before, ended_beats - ended_before));
  endtask

  // The write side's error cases on one carrier, returning the breaches and windows in error that they make
  function automatic void add_error_traffic(int carrier, output int breaches, output int error_windows);
    llr_tti_plan plan;
    breaches = 0;
    error_windows = 3;

    // Data and a reserved beat before any configuration, then K = 0 with strays
    for (int n = 0; n < 3; n++)
      stream[carrier].add_stray(random.below(16), 0);
    stream[carrier].add_reserved(0);
    plan = plan_for(0, 1000, 20.0);
    plan.stray_count = 2;
    plan.stray_code = random.below(16);
    stream[carrier].add_tti(plan);

    // Leads at every boundary, with reserved beats mixed in
    add_config(carrier, 3, carrier[0]);
    plan = plan_for(3, 1000, 20.0);
    plan.order = ORDER_LEAD;
    plan.reserved_count = 3;
    stream[carrier].add_tti(plan);

    // Bursts of every code, up to three windows ahead, four apart in each TTI
    add_config(carrier, 15, !carrier[0]);
    for (int slot = 0; slot < 16; slot++) begin
      int code = (slot + 4 * carrier) % 15;
      int window = 4 * (slot % 4);
      int count = 1 + (29 * slot + 7 * carrier) % 95;
      int last_window = -1;
      if (slot % 4 == 0)
        plan = plan_for(15, 1200, 20.0);
      plan.add_breach(code, window, count);
      for (int extra = 1; extra <= count && 32 * window + 32 + extra < 480; extra++) begin
        breaches++;
        if ((32 * window + 32 + extra) / 32 != last_window)
          error_windows++;
        last_window = (32 * window + 32 + extra) / 32;
      end

      // Follow the last of them with a symbol past the end of the TTI on every code
      if (slot == 15)
        plan.extra_count = 1;
      if (slot % 4 == 3)
        stream[carrier].add_tti(plan);
    end

    // A lost symbol, codes at and above K, then a configuration beat inside a TTI
    add_config(carrier, 5, carrier[0]);
    plan = plan_for(5, 1000, 20.0);
    plan.skip_code = carrier;
    plan.skip_position = 70 + 50 * carrier;
    plan.first_code = 5 + carrier;
    stream[carrier].add_tti(plan);
    plan = plan_for(5, 1000, 20.0);
    plan.stray_count = 1;
    plan.stray_code = 11;
    plan.stray_after = 40;
    plan.length = 64;
    stream[carrier].add_tti(plan);
    plan = plan_for(5, 1000, 20.0);
    plan.stray_count = 2;
    plan.stray_code = 5;
    plan.stray_after = 300;
    plan.length = 96;
    plan.add_late_config(200, 2, !carrier[0], 40, 12);
    stream[carrier].add_tti(plan);

    // Recover under the pending configuration
    plan = plan_for(2, 1000, 20.0);
    stream[carrier].add_tti(plan);

    // Lead with every code but code 0 at K = 15. Take fixed settings here, since a draw from the
    // bench's generator would change the settings, and so the LLRs, of every later carrier.
    stream[carrier].add_config(15, carrier[0], 20, 15);
    plan = plan_for(15, 1000, 20.0);
    plan.order = ORDER_LEAD;
    stream[carrier].add_tti(plan);
  endfunction

  task automatic test_errors();
    int breaches [CARRIERS];
    int error_windows [CARRIERS];
    $display("errors: on every carrier, early data, reserved tags, K = 0, leads, bursts, symbols past the TTI, a lost symbol, codes at and above K");
    out_ready_percent = 90;
    stored_pace = 80;
    for (int c = 0; c < CARRIERS; c++)
      add_error_traffic(c, breaches[c], error_windows[c]);
    wait_idle();
    for (int c = 0; c < CARRIERS; c++) begin
      write_counts_t seen = model[c].counts;
      $display("carrier %0d model counts: before start %0d, K = 0 %0d, code range %0d, breaches %0d, beyond TTI %0d, short windows %0d, leads %0d",
               c, seen.before_start, seen.no_codes, seen.code_range, seen.breaches, seen.beyond_tti, seen.short_windows, seen.leads);
      if (seen.before_start != 3 || seen.no_codes != 3 || seen.leads < 28 || seen.breaches != breaches[c] || seen.code_range != 4 ||
          seen.beyond_tti != 15 || seen.short_windows != 3 || windows_in_error[c] != error_windows[c])
        fail($sformatf("errors: carrier %0d, the stimulus did not make the designed cases (%0d breaches, %0d windows in error planned)",
                       c, breaches[c], error_windows[c]));
    end
  endtask

  task automatic test_random();
    int symbols [CARRIERS];
    $display("random: random configurations, errors, gaps, stalls and stored-beat faults on every carrier");
    out_ready_percent = random.range(60, 100);
    stored_pace = random.range(30, 100);
    wrong_percent = random.range(0, 5);
    stored_error_percent = random.range(0, 5);
    fault_percent = 10;
    for (int c = 0; c < CARRIERS; c++) begin
      int codes = 0;
      symbols[c] = 0;
      gap_percent[c] = random.chance(50) ? 0 : random.range(1, 20);
      gap_max[c] = random.range(1, 30);
      while (symbols[c] < 5000) begin
        llr_tti_plan plan;
        if (random.chance(75)) begin
          codes = random.chance(10) ? 0 : random.chance(40) ? random.range(5, 15) : random.range(1, 3);
          add_config(c, codes, random.chance(50), random.below(2));
        end
        plan = random_plan(codes);
        if (random.chance(30))
          plan.length = random.range(1, 480);
        if (codes > 1 && random.chance(15)) begin
          plan.order = ORDER_ROUND_ROBIN;
          for (int burst = random.range(1, 3); burst > 0; burst--)
            plan.add_breach(random.below(codes), random.range(0, 13), random.chance(20) ? random.range(5, 50) : random.range(1, 3));
        end
        if (codes > 0 && random.chance(15)) begin
          plan.skip_code = random.below(codes);
          plan.skip_position = random.below(480);
        end
        if (random.chance(15)) begin
          plan.stray_count = random.range(1, 2);
          plan.stray_code = random.range(codes, 15);
        end
        if (random.chance(15))
          plan.reserved_count = random.range(1, 3);
        symbols[c] += codes * plan.length + 1;
        if (random.chance(10)) begin
          codes = random.range(0, 15);
          plan.add_late_config(random.range(1, 400), codes, random.chance(50), random.range(0, 255), random.range(0, 15));
        end
        stream[c].add_tti(plan);
      end
    end
    for (int stall = 0; stall < 3; stall++) begin
      wait_cycles(random.range(500, 2500));
      stall_until = cycle + random.range(50, 800);
    end
    wait_idle();
  endtask

  // Every register takes its reset straight from rst_n in test mode, so a reset that spans a single
  // clock edge must clear every pipeline, queue and handshake, in the top and in each partition alike.
  task automatic test_test_mode();
    int codes [CARRIERS] = '{2, 5, 9, 15};
    $display("test_mode: resets of one cycle in mid-traffic with test_mode high, outputs low from the first edge");
    out_ready_percent = 90;
    stored_pace = 70;
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < CARRIERS; c++)
        add_ttis(c, codes[(c + round) % CARRIERS], 1, 480, round[0] ^ c[0], 20.0);

      // Break in at a random point, in some rounds with harq_out held so that grants wait
      wait_cycles(random.range(300, 2000));
      if (round % 3 == 1) begin
        stall_until = cycle + random.range(300, 1200);
        wait_cycles(random.range(200, 1200));
      end
      $display("cycle %0d: one-cycle reset in mid-traffic, harq_out_tvalid %0d, packet %0d", cycle, harq_out_tvalid, packet_active);
      start_test_reset();
      stall_until = 0;

      // Offer new traffic in the first cycle after release
      for (int c = 0; c < CARRIERS; c++)
        add_ttis(c, codes[(c + round + 1) % CARRIERS], 1, 96, c[0], 20.0);
      end_test_reset(1);
      wait_cycles(12);
      for (int c = 0; c < CARRIERS; c++)
        if (first_offer[c] != release_cycle + 1)
          fail($sformatf("carrier %0d first offered %0d cycles after release", c, first_offer[c] - release_cycle));
      wait_idle();
    end
  endtask

  // One window at K = 1 on a carrier, as a TTI cut after 32 symbols
  function automatic void add_single_window(int carrier, bit retx);
    llr_tti_plan plan = plan_for(1, random.range(600, 3000), 20.0);
    add_config(carrier, 1, retx);
    plan.length = 32;
    stream[carrier].add_tti(plan);
  endfunction

  // Reset, then release one window on each of the first carriers, offset[c] cycles after carrier 0
  task automatic protocol_round(int carriers, int offset [CARRIERS]);
    int latest = 0;
    start_reset();
    end_reset(16);
    for (int c = 0; c < carriers; c++) begin
      hold_carrier[c] = 1;
      add_single_window(c, c[0]);
      if (offset[c] > latest)
        latest = offset[c];
    end

    // Wait for the readies, so that the offsets hold from the first beat
    wait_cycles(12);
    for (int step = 0; step <= latest; step++) begin
      for (int c = 0; c < carriers; c++)
        if (offset[c] == step)
          hold_carrier[c] = 0;
      @(posedge clk);
    end
    wait_idle();
  endtask

  // A round's windows must leave in carrier order. Carrier 1 of the sweep is never granted ahead of
  // carrier 0, and the four windows of a staged round close well inside carrier 0's 32-beat pass, so
  // they all share the first bank.
  function automatic void check_order(int carriers, string label);
    if (header_order.size() != carriers) begin
      fail($sformatf("%s: %0d windows on harq_out, %0d sent", label, header_order.size(), carriers));
      return;
    end
    foreach (header_order[n])
      if (header_order[n] != n)
        fail($sformatf("%s: carrier %0d left harq_out in place %0d, not in carrier order", label, header_order[n], n));
  endfunction

  // Stall harq_out through a retransmission window with stored beats always offered
  task automatic protocol_backpressure();
    // Take the combine latency bound as the most stored beats that the top holds, one per stage of that path
    localparam int STORED_AHEAD = 5;
    llr_tti_plan plan;
    int seen;
    int sent_before;
    int used_before;
    int held;
    bit fell = 0;
    bit over = 0;
    start_reset();
    end_reset(16);
    used_before = stored_used;
    add_config(0, 4, 1);
    plan = plan_for(4, 1500, 20.0);
    plan.length = 32;
    stream[0].add_tti(plan);

    // Hold harq_out_tready low from the cycle after the header is taken
    seen = headers;
    while (headers == seen)
      @(posedge clk);
    stall_until = cycle + 1001;
    sent_before = stored_sent;
    $display("cycle %0d: retransmission header taken, harq_out_tready low for 1000 cycles", cycle);

    // Sample after each bench cycle
    while (cycle < stall_until) begin
      @(negedge clk);
      #(period_ns / 4.0);
      held = stored_sent - sent_before;
      if (held < 16 && !harq_in_tvalid)
        fail("backpressure: the controller stopped offering stored beats during the stall");
      if (harq_in_tvalid && !harq_in_tready)
        fell = 1;
      if (held > STORED_AHEAD && !over) begin
        fail($sformatf("harq_in_tready still high after %0d stored beats with harq_out_tready low, bound %0d", held,
                       STORED_AHEAD));
        over = 1;
      end
    end
    if (!fell)
      fail("harq_in_tready never fell with harq_out_tready low for 1000 cycles");
    $display("cycle %0d: harq_out_tready high again, %0d stored beats taken during the stall (bound %0d)", cycle, held,
             STORED_AHEAD);

    wait_idle();
    if (stored_used - used_before != 16)
      fail($sformatf("backpressure: %0d stored beats combined, 16 sent", stored_used - used_before));
  endtask

  // Offer a beat tagged for window 1 ahead of the beats of window 0
  task automatic protocol_later_tag();
    llr_tti_plan plan;
    int discarded_before;
    int used_before;
    int retx_before;
    start_reset();
    end_reset(16);
    discarded_before = stored_discarded;
    used_before = stored_used;
    retx_before = retx_windows;
    later_tags = 1;
    add_config(0, 1, 1);
    plan = plan_for(1, 1500, 20.0);
    plan.length = 64;
    stream[0].add_tti(plan);
    wait_idle();
    $display("cycle %0d: later tag, %0d stored beats discarded, %0d combined", cycle, stored_discarded - discarded_before,
             stored_used - used_before);
    if (later_tags != 0 || stored_discarded - discarded_before != 1 || stored_used - used_before != 8 ||
        retx_windows - retx_before != 2)
      fail("later tag: the early beat was not discarded alone, or windows 0 and 1 did not both combine");
  endtask

  task automatic test_protocol();
    int offset [CARRIERS];
    $display("protocol: the bench cases of tests/cases/protocol_*.txt at the ports");
    out_ready_percent = 100;
    stored_pace = 100;

    // Carrier 1 d cycles behind carrier 0. A pass at K = 1 runs about 66 cycles from its grant to llr_last,
    // so d runs to 80 rather than 40 to move carrier 1's grant past carrier 0's last word and the swap.
    $display("protocol: swap_grant_in_flight and swap_grant_same_cycle, K = 1, carrier 1 delayed 0 to 80 cycles");
    for (int delay = 0; delay <= 80; delay++) begin
      offset = '{0, delay, 0, 0};
      protocol_round(2, offset);
      check_order(2, $sformatf("delay %0d", delay));
      $display("cycle %0d: delay %0d, order %p", cycle, delay, header_order);
    end

    // Offsets of carriers 1 to 3 over 0 to 8 cycles: the 81 rounds in which carrier 3's offset is the sum of the
    // others modulo 9, so that every pair of carriers meets at every pair of offsets
    $display("protocol: swap_last_word_staged, K = 1 on four carriers, 81 of the 729 offset sets, every pair of offsets per carrier pair");
    for (int first = 0; first < 9; first++) begin
      for (int second = 0; second < 9; second++) begin
        offset = '{0, first, second, (first + second) % 9};
        protocol_round(4, offset);
        check_order(4, $sformatf("offsets %0d %0d %0d", offset[1], offset[2], offset[3]));
      end
      $display("cycle %0d: carrier 1 offset %0d done, last order %p", cycle, first, header_order);
    end

    // Keep a closed window behind every pass, so that a stale request meets a partition that would take a second grant
    $display("protocol: stale_request, five windows back to back at K = 1 on every carrier");
    start_reset();
    end_reset(16);
    for (int c = 0; c < CARRIERS; c++)
      add_ttis(c, 1, 1, 160, c[0], 20.0);
    wait_idle();
    $display("cycle %0d: stale_request done, %0d windows checked", cycle, headers);

    $display("protocol: harq_backpressure, K = 4 retransmission with harq_out_tready low for 1000 cycles");
    protocol_backpressure();

    $display("protocol: unrequested_stored_beat, a beat tagged for window 1 ahead of window 0");
    protocol_later_tag();
  endtask

  // Run

  initial begin
    seed = 1;
    watchdog_cycles = 300000;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random = new(seed * 7919 + 17);
    fault_random = new(seed * 104729 + 3);
    for (int c = 0; c < CARRIERS; c++) begin
      model[c] = new(c);
      stream[c] = new(seed * 4 + c);
      hold_carrier[c] = 0;
      gap_percent[c] = 0;
      gap_max[c] = 1;
      windows_checked[c] = 0;
      windows_in_error[c] = 0;
      sym_valid[c] = 0;
      sym_tag[c] = 0;
      sym_code[c] = 0;
      sym_i[c] = 0;
      sym_q[c] = 0;
    end
    in_reset = 0;
    scrambling = 0;
    resets_done = 0;
    out_ready_percent = 100;
    stall_until = 0;
    last_ready_low = 0;
    stored_pace = 100;
    stored_delay = 0;
    stored_taken_cycle = 0;
    stored_taken_now = 0;
    flagged_beats = 0;
    wrong_percent = 0;
    stored_error_percent = 0;
    stored_sent = 0;
    stored_used = 0;
    stored_discarded = 0;
    stored_errors = 0;
    retx_windows = 0;
    data_beats = 0;
    headers = 0;
    symbols_sent = 0;
    latency_max = 0;
    latency_samples = 0;
    later_tags = 0;
    fault_percent = 0;
    hung = 0;
    streams_broken = 0;
    ended_beats = 0;
    timeouts = 0;
    clear_state();
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // Reset, from a random start in the reset tests
    if (test_name == "reset" || test_name == "random" || test_name == "test_mode") begin
      rst_n = 1;
      scrambling = 1;
      wait_cycles(random.range(20, 200));
      scrambling = 0;
    end
    if (test_name == "test_mode") begin
      // Shorten the watchdog, because a partition that leaves reset late can leave a grant that never ends
      watchdog_cycles = 80000;
      test_mode = 1;
      start_test_reset();
      end_test_reset(1);
    end else begin
      start_reset();
      end_reset(test_name == "reset" ? 16 : 20);
    end

    case (test_name)
      "workload": test_workload();
      "dr02": test_dr02();
      "stall": test_stall();
      "reset": test_reset();
      "race": test_race();
      "tags": test_tags();
      "errors": test_errors();
      "random": test_random();
      "test_mode": test_test_mode();
      "protocol": test_protocol();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may come out, and every stored beat was used once
    out_ready_percent = 100;
    wait_cycles(500);
    if (busy())
      fail("windows or stored beats left at the end");

    // Count spare beats that the top took after the last window as discarded
    while (taken.size() > 0 && taken[0].spare) begin
      void'(taken.pop_front());
      stored_discarded++;
    end
    if (taken.size() != 0)
      fail($sformatf("%0d stored beats taken but never combined", taken.size()));
    if (stored_used + stored_discarded != stored_sent)
      fail($sformatf("%0d stored beats sent, %0d combined, %0d discarded", stored_sent, stored_used, stored_discarded));
    for (int c = 0; c < CARRIERS; c++)
      $display("carrier %0d: %0d windows checked, %0d symbols in its model", c, windows_checked[c], model[c].counts.symbols);
    $display("checked %0d headers, %0d data beats, %0d retransmission windows, %0d stored beats combined, %0d discarded",
             headers, data_beats, retx_windows, stored_used, stored_discarded);
    if (streams_broken > 0)
      $display("%0d stored streams broken: %0d data beats without a stored beat, %0d streams timed out", streams_broken,
               ended_beats, timeouts);
    if (headers == 0)
      fail("no window was checked");
    if (test_name == "workload") begin
      $display("combine latency over %0d beats with harq_out_tready high: at most %0d cycles", latency_samples, latency_max);
      if (latency_samples == 0)
        fail("workload: no combined beat was measured");
      $display("FIGURE combine_latency %0d", latency_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
