// Carrier partition testbench

module llr_carrier_tb;

  import llr_model_pkg::*;
  import llr_stimulus_pkg::*;

  localparam int GRANT_IMMEDIATE = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_DELAYED = 2;
  localparam int ERROR_LIMIT = 20;

  // Clock
  logic clk = 1'b0;
  real period_ns = 0.889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Partition ports
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
  logic        sym_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic [3:0]  sym_code = 4'd0;
  logic [15:0] sym_i = 16'd0;
  logic [15:0] sym_q = 16'd0;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_codes = 4'd0;
  logic        cfg_retx = 1'b0;
  logic [7:0]  cfg_scale = 8'd0;
  logic [3:0]  cfg_clip = 4'd0;
  logic        sym_ready;
  logic        cfg_grant = 1'b0;
  logic        llr_request;
  logic        llr_valid;
  logic        llr_first;
  logic        llr_last;
  logic [59:0] llr_data;
  logic [3:0]  llr_codes;
  logic        llr_retx;
  logic        llr_error;
  logic [3:0]  llr_window;
  logic [3:0]  llr_tti;

  llr_carrier dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sym_valid   (sym_valid),
    .sym_first   (sym_first),
    .sym_code    (sym_code),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .cfg_valid   (cfg_valid),
    .cfg_codes   (cfg_codes),
    .cfg_retx    (cfg_retx),
    .cfg_scale   (cfg_scale),
    .cfg_clip    (cfg_clip),
    .sym_ready   (sym_ready),
    .cfg_grant   (cfg_grant),
    .llr_request (llr_request),
    .llr_valid   (llr_valid),
    .llr_first   (llr_first),
    .llr_last    (llr_last),
    .llr_data    (llr_data),
    .llr_codes   (llr_codes),
    .llr_retx    (llr_retx),
    .llr_error   (llr_error),
    .llr_window  (llr_window),
    .llr_tti     (llr_tti)
  );

  // Bench state
  string test_name;
  int seed;
  longint cycle = 0;
  longint watchdog_cycles;
  int errors = 0;
  llr_carrier_model model;
  llr_stream stream;
  llr_random random;

  int stages;
  bit ready_pipe [4];
  bit forward_valid [4];
  beat_t forward_beat [4];
  int idle_left;

  bit in_reset;
  int reset_left;
  int reset_ticks;
  int scramble_left;
  bit random_inputs;
  int resets_done;
  longint release_cycle;
  longint first_send_cycle;

  int grant_mode;
  int grant_delay_min;
  int grant_delay_max;
  int grant_wait;
  bit grant_outstanding;
  longint grant_cycle;

  bit pass_active;
  int pass_beats;
  logic [59:0] pass_data [$];
  llr_model_window pass_window;
  longint pass_close_cycle;
  longint close_cycles [$];
  bit close_idle [$];
  bit pass_idle;
  longint window_cycles_queued;
  int lanes;
  int windows_checked;
  int beats_checked;
  int error_windows;
  int symbols_sent;
  longint window_cycles_max;
  int full_windows;
  int self_checked [string];
  bit self_check_enabled;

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
    model.reset();
    stream.beats.delete();
    close_cycles.delete();
    close_idle.delete();
    for (int k = 0; k < 4; k++) begin
      ready_pipe[k] = 0;
      forward_valid[k] = 0;
    end
    idle_left = -1;
    grant_wait = -1;
    grant_outstanding = 0;
    pass_active = 0;
    pass_data.delete();
    first_send_cycle = -1;
  endfunction

  function automatic void drive_random_inputs();
    bit symbol = random.chance(40);
    sym_valid = symbol;
    sym_first = random.chance(10);
    sym_code = 4'(random.below(16));
    sym_i = 16'(random.next());
    sym_q = 16'(random.next());
    cfg_valid = !symbol && random.chance(10);
    cfg_codes = 4'(random.below(16));
    cfg_retx = random.chance(50);
    cfg_scale = 8'(random.next());
    cfg_clip = 4'(random.next());
    cfg_grant = random.chance(10);
  endfunction

  function automatic void drive_idle_inputs();
    sym_valid = 0;
    sym_first = 0;
    cfg_valid = 0;
    cfg_grant = 0;
  endfunction

  // Partition outputs while reset is held
  function automatic void check_reset_outputs();
    if (sym_ready !== 1'b0)
      fail("sym_ready high during reset");
    if (llr_valid !== 1'b0)
      fail("llr_valid high during reset");
    if (llr_request !== 1'b0)
      fail("llr_request high during reset");
  endfunction

  // Hard bits of a noiseless component, from its level
  function automatic void component_bits(int x, int amplitude, output bit sign_bit, output bit outer_bit, output bit inner_bit);
    int size = (x < 0) ? -x : x;
    int level = (size < 2 * amplitude) ? 1 : (size < 4 * amplitude) ? 3 : (size < 6 * amplitude) ? 5 : 7;
    sign_bit = x < 0;
    outer_bit = level >= 5;
    inner_bit = level == 1 || level == 7;
  endfunction

  // Model self-checks of the windows that the stimulus designed
  function automatic void self_check(llr_model_window window);
    window_kind_t this_kind;
    int key = 16 * window.tti + window.window;
    int target;
    if (!self_check_enabled || !stream.kind_of.exists(key) || window.error)
      return;
    this_kind = stream.kind_of[key];
    target = 16 * this_kind.amplitude;
    if (this_kind.amplitude == 1000 && this_kind.sigma == 0 && this_kind.balanced) begin
      self_checked["noiseless"]++;
      if (window.a16 < target - target / 100 || window.a16 > target + target / 100)
        fail($sformatf("model: noiseless A16 %0d not within 1%% of %0d", window.a16, target));
    end
    if (this_kind.amplitude == 1000 && this_kind.sigma == sigma_for(1000, 20.0) && this_kind.balanced && window.codes >= 8) begin
      self_checked["20 dB"]++;
      if (window.a16 < target - target / 25 || window.a16 > target + target / 25)
        fail($sformatf("model: 20 dB A16 %0d not within 4%% of %0d", window.a16, target));
    end
    if (this_kind.amplitude == 0 && this_kind.sigma > 0)
      self_checked["pure noise"]++;
    if (this_kind.amplitude == 0 && this_kind.sigma == 0) begin
      self_checked["all zero"]++;
      if (window.a16 != 0 || window.a_refined != 0)
        fail("model: all-zero window with a nonzero amplitude");
      for (int word = 0; word < window.beats(); word++)
        if (window.words[word] != '0)
          fail("model: all-zero window with a nonzero LLR");
    end
    if (this_kind.amplitude >= 500 && this_kind.sigma == 0) begin
      bit full_scale = 7 * this_kind.amplitude > 32767;
      if (full_scale)
        self_checked["full scale"]++;
      for (int index = 0; index < window.symbols(); index++) begin
        bit bits [6];
        component_bits(window.sym_i[index], this_kind.amplitude, bits[0], bits[2], bits[4]);
        component_bits(window.sym_q[index], this_kind.amplitude, bits[1], bits[3], bits[5]);
        for (int k = 0; k < 6; k++) begin
          int value = llr_field(window.words[index / 8], 6 * (index % 8) + k);
          bit wrong_sign = bits[k] ? value >= 0 : value <= 0;
          if (window.clip > 0 && window.scale > 0 && wrong_sign)
            fail($sformatf("model: noiseless symbol %0d LLR %0d is %0d against bit %0d", index, k, value, bits[k]));
          if (full_scale && value != (bits[k] ? -window.clip : window.clip))
            fail($sformatf("model: full-scale symbol %0d LLR %0d is %0d, not at the clip %0d", index, k, value, window.clip));
        end
      end
    end
  endfunction

  // Compare one finished pass with the model
  function automatic void finish_pass();
    int pass_lanes;
    int expected = pass_window.symbols();
    longint cycles = cycle - pass_close_cycle;
    if (pass_beats == 0 || expected % pass_beats != 0 || (expected / pass_beats != 1 && expected / pass_beats != 2)) begin
      fail($sformatf("window %0d of TTI %0d: %0d beats for %0d symbols", pass_window.window, pass_window.tti, pass_beats, expected));
      return;
    end
    pass_lanes = expected / pass_beats;
    if (lanes == 0)
      lanes = pass_lanes;
    else if (lanes != pass_lanes)
      fail($sformatf("window %0d of TTI %0d: %0d beats, %0d lanes before", pass_window.window, pass_window.tti, pass_beats, lanes));
    for (int beat = 0; beat < pass_beats; beat++) begin
      logic [59:0] wanted = pass_window.lane_beat(beat, pass_lanes);
      logic [59:0] mask = (pass_lanes == 2) ? {60{1'b1}} : {30'd0, {30{1'b1}}};
      if ((pass_data[beat] & mask) != wanted)
        fail($sformatf("window %0d of TTI %0d beat %0d: llr_data %h, model %h", pass_window.window, pass_window.tti, beat,
                       pass_data[beat] & mask, wanted));
    end
    windows_checked++;
    beats_checked += pass_beats;
    if (pass_window.error)
      error_windows++;
    // Time only windows that closed with the read side idle; the others also wait for the window before
    if (pass_window.codes == 15 && pass_idle) begin
      full_windows++;
      if (cycles > window_cycles_max)
        window_cycles_max = cycles;
    end
    if (pass_window.codes == 15 && cycles > window_cycles_queued)
      window_cycles_queued = cycles;
    self_check(pass_window);
    $display("cycle %0d: window %0d of TTI %0d, K %0d, retx %0d, error %0d, %0d beats match, %0d cycles after close",
             cycle, pass_window.window, pass_window.tti, pass_window.codes, pass_window.retx, pass_window.error, pass_beats, cycles);
  endfunction

  // LLR beats against the model
  function automatic void monitor_outputs();
    if (llr_valid) begin
      if (!pass_active) begin
        if (!llr_first)
          fail("llr_valid outside a pass without llr_first");
        if (!grant_outstanding)
          fail("LLR pass without a grant");
        if (model.closed.size() == 0) begin
          fail("LLR beat with no window expected");
          return;
        end
        pass_window = model.closed.pop_front();
        pass_close_cycle = close_cycles.pop_front();
        pass_idle = close_idle.pop_front();
        pass_active = 1;
        pass_beats = 0;
        pass_data.delete();
        if (llr_codes != 4'(pass_window.codes) || llr_retx != pass_window.retx || llr_error != pass_window.error ||
            llr_window != 4'(pass_window.window) || llr_tti != 4'(pass_window.tti))
          fail($sformatf("first beat: codes %0d retx %0d error %0d window %0d tti %0d, model %0d %0d %0d %0d %0d",
                         llr_codes, llr_retx, llr_error, llr_window, llr_tti, pass_window.codes, pass_window.retx,
                         pass_window.error, pass_window.window, pass_window.tti));
      end else if (llr_first) begin
        fail("llr_first inside a pass");
      end
      pass_data.push_back(llr_data);
      pass_beats++;
      if (pass_beats > pass_window.symbols()) begin
        fail("LLR pass longer than its window");
        pass_active = 0;
        grant_outstanding = 0;
      end else if (llr_last) begin
        finish_pass();
        pass_active = 0;
        grant_outstanding = 0;
      end
    end else begin
      if (llr_first || llr_last)
        fail("llr_first or llr_last high without llr_valid");
      if (pass_active) begin
        fail($sformatf("gap in the LLR pass of window %0d after %0d beats", pass_window.window, pass_beats));
        pass_active = 0;
        grant_outstanding = 0;
      end
    end
    if (grant_outstanding && !pass_active && cycle - grant_cycle > 1000) begin
      fail("no LLR pass within 1000 cycles of the grant");
      grant_outstanding = 0;
    end
  endfunction

  // Grant one waiting window at a time
  function automatic void drive_grant();
    cfg_grant = 0;
    if (!llr_request || grant_outstanding || pass_active) begin
      grant_wait = -1;
      return;
    end
    if (model.closed.size() == 0) begin
      fail("llr_request with no window waiting");
      return;
    end
    if (grant_wait < 0)
      case (grant_mode)
        GRANT_RANDOM: grant_wait = random.range(0, 20);
        GRANT_DELAYED: grant_wait = random.range(grant_delay_min, grant_delay_max);
        default: grant_wait = 0;
      endcase
    if (grant_wait > 0) begin
      grant_wait--;
      return;
    end
    cfg_grant = 1;
    grant_outstanding = 1;
    grant_cycle = cycle;
    grant_wait = -1;
  endfunction

  // Send beats through the register stages while the delayed ready is high
  function automatic void drive_symbols();
    bit ready_copy = (stages == 0) ? sym_ready : ready_pipe[stages - 1];
    bit chosen_valid = 0;
    beat_t chosen = '0;
    bit pin_valid;
    beat_t pin;
    int closed_before = model.closed.size();

    for (int k = 3; k > 0; k--)
      ready_pipe[k] = ready_pipe[k - 1];
    ready_pipe[0] = sym_ready;

    if (stream.beats.size() > 0) begin
      if (idle_left < 0)
        idle_left = stream.beats[0].gap;
      if (idle_left > 0) begin
        idle_left--;
      end else if (ready_copy) begin
        chosen = stream.beats.pop_front();
        chosen_valid = 1;
        idle_left = -1;
      end
    end

    if (stages == 0) begin
      pin = chosen;
      pin_valid = chosen_valid;
    end else begin
      pin = forward_beat[stages - 1];
      pin_valid = forward_valid[stages - 1];
    end
    for (int k = 3; k > 0; k--) begin
      forward_beat[k] = forward_beat[k - 1];
      forward_valid[k] = forward_valid[k - 1];
    end
    forward_beat[0] = chosen;
    forward_valid[0] = chosen_valid;

    // Fill unused fields with noise, which the partition must ignore
    sym_valid = 0;
    sym_first = random.chance(50);
    sym_code = 4'(random.below(16));
    sym_i = 16'(random.next());
    sym_q = 16'(random.next());
    cfg_valid = 0;
    cfg_codes = 4'(random.below(16));
    cfg_retx = random.chance(50);
    cfg_scale = 8'(random.next());
    cfg_clip = 4'(random.next());
    if (!pin_valid)
      return;

    if (first_send_cycle < 0)
      first_send_cycle = cycle;
    if (pin.kind == KIND_CONFIG) begin
      cfg_valid = 1;
      cfg_codes = 4'(pin.i);
      cfg_retx = pin.i[4];
      cfg_scale = 8'(pin.q);
      cfg_clip = 4'(pin.q >> 8);
      model.config_beat(cfg_codes, cfg_retx, cfg_scale, cfg_clip);
    end else begin
      sym_valid = 1;
      sym_first = pin.kind == KIND_FIRST;
      sym_code = 4'(pin.code);
      sym_i = 16'(pin.i);
      sym_q = 16'(pin.q);
      model.symbol_beat(sym_first, pin.code, pin.i, pin.q);
      symbols_sent++;
    end
    for (int n = closed_before; n < model.closed.size(); n++) begin
      close_cycles.push_back(cycle);
      close_idle.push_back(n == 0 && !pass_active && !grant_outstanding);
    end
  endfunction

  // One bench cycle, on the falling edge
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, %0d beats unsent, %0d windows unchecked", cycle, stream.beats.size(), model.closed.size());
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (reset_left > 0) begin
      if (!in_reset) begin
        clear_state();
        in_reset = 1;
        reset_ticks = 0;
      end
      rst_n = 0;
      reset_left--;
      reset_ticks++;
      if (reset_ticks > 8)
        check_reset_outputs();
      if (random_inputs)
        drive_random_inputs();
      else
        drive_idle_inputs();
    end else if (scramble_left > 0) begin
      scramble_left--;
      rst_n = 1;
      drive_random_inputs();
    end else begin
      if (in_reset) begin
        in_reset = 0;
        resets_done++;
        release_cycle = cycle;
      end
      rst_n = 1;
      if (resets_done > 0) begin
        monitor_outputs();
        drive_grant();
        drive_symbols();
      end else begin
        drive_idle_inputs();
      end
    end
  end

  // Sequencing, on the rising edge so that the bench cycle sees it next

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_reset(int length, bit random_in);
    random_inputs = random_in;
    reset_left = length;
    while (!in_reset)
      @(posedge clk);
  endtask

  task automatic wait_release();
    while (in_reset)
      @(posedge clk);
    $display("cycle %0d: reset released", cycle);
  endtask

  task automatic apply_reset(int length, bit random_in);
    start_reset(length, random_in);
    wait_release();
  endtask

  function automatic bit sending();
    bit busy = stream.beats.size() > 0;
    for (int k = 0; k < stages; k++)
      busy = busy | forward_valid[k];
    return busy;
  endfunction

  task automatic wait_sent();
    while (sending())
      @(posedge clk);
  endtask

  task automatic wait_idle();
    while (sending() || model.closed.size() > 0 || pass_active)
      @(posedge clk);
  endtask

  function automatic llr_tti_plan plan_for(int codes, int amplitude, real snr_db);
    llr_tti_plan plan = new(codes);
    plan.set_kinds(kind(amplitude, sigma_for(amplitude, snr_db)));
    return plan;
  endfunction

  // Random TTI with random windows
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

  function automatic void add_random_config(int codes);
    stream.add_config(codes, random.chance(50), random.chance(10) ? random.range(0, 255) : random.range(8, 64),
                      random.chance(20) ? random.range(0, 15) : 15, random.range(0, 3));
  endfunction

  // Tests

  task automatic test_workload();
    llr_tti_plan plan;
    $display("workload: K = 15 at 20 dB, full rate, immediate grants, then windows closing into an idle partition");
    grant_mode = GRANT_IMMEDIATE;
    stream.add_config(15, 0, 16, 15);
    plan = plan_for(15, 1000, 20.0);
    stream.add_tti(plan);
    stream.add_config(15, 1, 24, 12);
    plan = plan_for(15, 2500, 20.0);
    plan.close_gap = 1600;
    plan.length = 160;
    stream.add_tti(plan);
    wait_idle();
  endtask

  task automatic test_dr01();
    llr_tti_plan plan;
    int sigma20 = sigma_for(1000, 20.0);
    $display("dr01: blind amplitude cases, noiseless, 20 dB, pure noise, all zero, full scale");
    self_check_enabled = 1;
    grant_mode = GRANT_RANDOM;
    stream.add_config(8, 0, 16, 15);
    plan = new(8);
    plan.kinds[0] = kind(1000, 0, 1);
    plan.kinds[1] = kind(1000, sigma20, 1);
    plan.kinds[2] = kind(0, 3000, 0);
    plan.kinds[3] = kind(0, 0, 0);
    plan.kinds[4] = kind(4682, 0, 0);
    plan.kinds[5] = kind(1000, sigma20, 0);
    plan.kinds[6] = kind(0, 400, 0);
    plan.kinds[7] = kind(1000, 0, 0);
    plan.kinds[8] = kind(0, 20000, 0);
    plan.kinds[9] = kind(4681, 0, 1);
    plan.kinds[10] = kind(3, 0, 0);
    plan.kinds[11] = kind(1000, sigma_for(1000, 6.0), 0);
    plan.kinds[12] = kind(1000, 0, 1);
    plan.kinds[13] = kind(1000, sigma20, 1);
    plan.kinds[14] = kind(0, 0, 0);
    stream.add_tti(plan);

    // Scale and clip at their limits
    stream.add_config(2, 1, 255, 7);
    plan = new(2);
    for (int window = 0; window < 15; window++)
      plan.kinds[window] = (window % 3 == 0) ? kind(1000, 0, 1) : (window % 3 == 1) ? kind(1000, sigma20, 1) : kind(4682, 0, 0);
    plan.order = ORDER_RANDOM;
    stream.add_tti(plan);
    stream.add_config(4, 0, 1, 15);
    plan = new(4);
    for (int window = 0; window < 15; window++)
      plan.kinds[window] = kind(random.range(0, 4000), random.range(0, 8000), 0);
    stream.add_tti(plan);
    stream.add_config(4, 0, 0, 15);
    plan = plan_for(4, 1000, 20.0);
    plan.length = 64;
    stream.add_tti(plan);
    stream.add_config(4, 0, 200, 0);
    plan = plan_for(4, 1000, 20.0);
    plan.length = 64;
    stream.add_tti(plan);
    wait_idle();
    foreach (self_checked[name])
      $display("model self-check: %0d %s windows", self_checked[name], name);
    if (self_checked.size() != 5)
      fail("dr01: a designed window kind did not reach the model self-check");
  endtask

  task automatic test_credit();
    llr_tti_plan plan;
    $display("credit: K = 1, 2, 3 back to back and with random gaps, %0d register stages each way", stages);
    grant_mode = GRANT_RANDOM;
    for (int codes = 1; codes <= 3; codes++) begin
      add_random_config(codes);
      plan = plan_for(codes, 1200, 20.0);
      if (codes == 2) begin
        plan.gap_percent = 30;
        plan.gap_max = 4;
        plan.order = ORDER_RANDOM;
      end
      stream.add_tti(plan);
    end
    add_random_config(3);
    plan = random_plan(3);
    plan.gap_percent = 10;
    plan.gap_max = 40;
    plan.length = 256;
    stream.add_tti(plan);
    add_random_config(1);
    plan = random_plan(1);
    plan.length = 320;
    stream.add_tti(plan);
    wait_idle();
  endtask

  task automatic test_grant_delay();
    llr_tti_plan plan;
    $display("grant_delay: grants held 200 to 700 cycles while symbols keep coming");
    grant_mode = GRANT_DELAYED;
    grant_delay_min = 200;
    grant_delay_max = 700;
    add_random_config(2);
    plan = plan_for(2, 1500, 15.0);
    stream.add_tti(plan);
    add_random_config(5);
    plan = plan_for(5, 800, 25.0);
    plan.order = ORDER_RANDOM;
    plan.length = 192;
    stream.add_tti(plan);
    wait_idle();
  endtask

  task automatic test_errors();
    llr_tti_plan plan;
    write_counts_t seen;
    int planned_breaches = 3;
    int planned_error_windows = 4;
    $display("errors: early data, K = 0, leads, a breach, a lost symbol, codes at and above K, symbols past the TTI, short TTIs");
    grant_mode = GRANT_RANDOM;

    // Data before the first TTI start and before the first configuration
    for (int n = 0; n < 5; n++)
      stream.add_stray(random.below(3), random.below(3));
    plan = plan_for(0, 1000, 20.0);
    plan.stray_count = 6;
    plan.stray_code = 1;
    stream.add_tti(plan);
    for (int n = 0; n < 4; n++)
      stream.add_stray(0, 0);

    // Leads at every boundary, within the contract, at K = 15 and K = 3
    stream.add_config(15, 0, 20, 15);
    plan = plan_for(15, 1000, 20.0);
    plan.order = ORDER_LEAD;
    stream.add_tti(plan);
    stream.add_config(3, 0, 20, 15);
    plan = plan_for(3, 1000, 20.0);
    plan.order = ORDER_LEAD;
    stream.add_tti(plan);

    // A burst that breaks the contract, then later windows stay aligned
    plan = plan_for(3, 1000, 20.0);
    plan.add_breach(0, 4, 3);
    stream.add_tti(plan);

    // Bursts of every code, up to three windows ahead, four apart in each TTI
    stream.add_config(15, 1, 20, 13);
    for (int code = 0; code < 15; code++) begin
      int window = 4 * (code % 4);
      int count = 1 + (29 * code) % 95;
      int last_window = -1;
      if (code % 4 == 0)
        plan = plan_for(15, 1000, 20.0);
      plan.add_breach(code, window, count);
      for (int extra = 1; extra <= count && 32 * window + 32 + extra < 480; extra++) begin
        planned_breaches++;
        if ((32 * window + 32 + extra) / 32 != last_window)
          planned_error_windows++;
        last_window = (32 * window + 32 + extra) / 32;
      end

      // Follow the last of them with a symbol past the end of the TTI on every code
      if (code == 14)
        plan.extra_count = 1;
      if (code % 4 == 3 || code == 14)
        stream.add_tti(plan);
    end
    stream.add_config(3, 0, 20, 15);

    // One lost symbol, then a code at and above K
    plan = plan_for(3, 1000, 20.0);
    plan.skip_code = 1;
    plan.skip_position = 100;
    stream.add_tti(plan);
    plan = plan_for(3, 1000, 20.0);
    plan.stray_count = 2;
    plan.stray_code = 3;
    plan.stray_after = 30;
    plan.length = 200;
    stream.add_tti(plan);
    plan = plan_for(3, 1000, 20.0);
    plan.stray_count = 1;
    plan.stray_code = 15;
    plan.stray_after = 150;
    plan.first_code = 7;
    plan.length = 100;
    stream.add_tti(plan);

    // K = 0 with stray symbols, then recovery
    stream.add_config(0, 1, 16, 15);
    plan = plan_for(0, 1000, 20.0);
    plan.stray_count = 5;
    plan.stray_code = 0;
    stream.add_tti(plan);
    stream.add_config(2, 1, 16, 11);
    plan = plan_for(2, 1000, 20.0);
    plan.add_late_config(300, 3, 0, 30, 9);
    stream.add_tti(plan);
    plan = plan_for(3, 1000, 20.0);
    plan.length = 40;
    stream.add_tti(plan);
    wait_idle();

    seen = model.counts;
    $display("model counts: before start %0d, K = 0 %0d, code range %0d, breaches %0d, beyond TTI %0d, short windows %0d, leads %0d",
             seen.before_start, seen.no_codes, seen.code_range, seen.breaches, seen.beyond_tti, seen.short_windows, seen.leads);
    if (seen.before_start != 5 || seen.no_codes != 4 + 6 + 5 + 2 || seen.code_range != 4 || seen.breaches != planned_breaches ||
        seen.short_windows != 3 || seen.leads < 28 || seen.beyond_tti != 15)
      fail("errors: the stimulus did not make the designed cases");
    if (error_windows != planned_error_windows)
      fail($sformatf("errors: %0d windows in error, the bursts and the codes out of range make %0d", error_windows,
                     planned_error_windows));
  endtask

  task automatic test_codes();
    llr_tti_plan plan;
    $display("codes: K = 15 with every index in a random legal order, K = 5 with index 11");
    grant_mode = GRANT_RANDOM;
    stream.add_config(15, 1, 40, 15);
    plan = plan_for(15, 1000, 18.0);
    plan.order = ORDER_RANDOM;
    plan.gap_percent = 2;
    plan.gap_max = 3;
    stream.add_tti(plan);
    stream.add_config(5, 0, 16, 15);
    plan = plan_for(5, 2000, 20.0);
    plan.stray_count = 1;
    plan.stray_code = 11;
    plan.stray_after = 100;
    plan.length = 96;
    stream.add_tti(plan);
    plan = plan_for(5, 2000, 20.0);
    plan.length = 64;
    stream.add_tti(plan);
    wait_idle();
    if (model.counts.code_range != 1 || error_windows != 1)
      fail("codes: index 11 at K = 5 did not make one window in error");
  endtask

  task automatic test_reset();
    llr_tti_plan plan;
    $display("reset: random start, minimum resets in mid-traffic, first access after release");
    grant_mode = GRANT_RANDOM;
    add_random_config(2);
    plan = random_plan(2);
    stream.add_tti(plan);
    for (int round = 0; round < 4; round++) begin
      // Break in at a different point of the traffic each time
      case (round)
        0: wait_cycles(random.range(50, 300));
        1: begin
          while (!pass_active)
            @(posedge clk);
          wait_cycles(random.range(1, 20));
        end
        2: begin
          while (!llr_request)
            @(posedge clk);
        end
        default: wait_cycles(random.range(600, 900));
      endcase
      $display("cycle %0d: reset in mid-traffic, %0d beats unsent, pass %0d, request %0d", cycle, stream.beats.size(),
               pass_active, llr_request);
      start_reset(16, round % 2 == 1);

      // Queue new traffic so that it goes at the first cycle allowed after release
      begin
        int codes = (round == 2) ? 15 : random.range(1, 3);
        add_random_config(codes);
        plan = random_plan(codes);
        stream.add_tti(plan);
      end
      wait_release();
      while (first_send_cycle < 0)
        @(posedge clk);
      $display("first beat after release sent %0d cycles after it", first_send_cycle - release_cycle);
    end
    wait_idle();
  endtask

  task automatic test_random();
    llr_tti_plan plan;
    int symbols = 0;
    int codes = 0;
    $display("random: random configurations, orders, gaps, errors and grant delays, %0d stages", stages);
    grant_mode = GRANT_RANDOM;
    while (symbols < 9000) begin
      if (random.chance(70)) begin
        codes = random.chance(15) ? 0 : random.chance(20) ? random.range(1, 15) : random.range(1, 4);
        add_random_config(codes);
      end
      plan = random_plan(codes);
      plan.gap_percent = random.chance(50) ? 0 : random.range(1, 30);
      plan.gap_max = random.range(1, 20);
      if (random.chance(30))
        plan.length = random.range(1, 480);
      if (codes > 1 && random.chance(20)) begin
        plan.order = ORDER_ROUND_ROBIN;
        for (int burst = random.range(1, 3); burst > 0; burst--)
          plan.add_breach(random.below(codes), random.range(0, 13), random.chance(20) ? random.range(5, 50) : random.range(1, 4));
      end
      if (codes > 0 && random.chance(20)) begin
        plan.skip_code = random.below(codes);
        plan.skip_position = random.below(480);
      end
      if (random.chance(20)) begin
        plan.stray_count = random.range(1, 3);
        plan.stray_code = random.range(codes, 15);
      end
      symbols += codes * plan.length;
      if (random.chance(10)) begin
        codes = random.range(0, 15);
        plan.add_late_config(random.range(1, 400), codes, random.chance(50), random.range(0, 255), random.range(0, 15));
      end
      stream.add_tti(plan);
      if (random.chance(30)) begin
        grant_mode = random.below(3);
        grant_delay_min = 0;
        grant_delay_max = random.range(1, 500);
      end
    end
    wait_idle();
  endtask

  // Run

  initial begin
    stages = 0;
    seed = 1;
    watchdog_cycles = 400000;
    void'($value$plusargs("stages=%d", stages));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (stages < 0 || stages > 3) begin
      $display("BENCH FAIL stages must be 0 to 3");
      $finish;
    end
    random = new(seed * 7919 + 13);
    model = new(0);
    stream = new(seed);
    grant_mode = GRANT_IMMEDIATE;
    reset_left = 0;
    scramble_left = 0;
    resets_done = 0;
    in_reset = 0;
    lanes = 0;
    windows_checked = 0;
    beats_checked = 0;
    error_windows = 0;
    symbols_sent = 0;
    window_cycles_max = 0;
    window_cycles_queued = 0;
    full_windows = 0;
    self_check_enabled = 0;
    clear_state();
    $display("test %s, seed %0d, %0d register stages each way, clock %0.3f ns", test_name, seed, stages, period_ns);

    // Reset, from a random start in the reset test
    if (test_name == "reset" || test_name == "random") begin
      scramble_left = random.range(20, 200);
      wait_cycles(scramble_left + 1);
      apply_reset(16, 1);
    end else begin
      apply_reset(20, 0);
    end

    case (test_name)
      "workload": test_workload();
      "dr01": test_dr01();
      "credit": test_credit();
      "grant_delay": test_grant_delay();
      "errors": test_errors();
      "codes": test_codes();
      "reset": test_reset();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may come out
    wait_cycles(400);
    if (model.closed.size() != 0 || pass_active || stream.beats.size() != 0)
      fail("windows left unchecked at the end");
    if (windows_checked == 0)
      fail("no window was checked");
    $display("checked %0d windows, %0d beats, %0d symbols sent, %0d windows in error, %0d lanes",
             windows_checked, beats_checked, symbols_sent, error_windows, lanes);
    if (test_name == "workload") begin
      $display("full windows closing into an idle partition: %0d, the largest %0d cycles; with waiting %0d cycles", full_windows,
               window_cycles_max, window_cycles_queued);
      if (full_windows < 5)
        fail("workload: fewer than five full windows closed into an idle partition");
      $display("FIGURE window_cycles %0d", window_cycles_max);
      $display("FIGURE lanes %0d", lanes);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
