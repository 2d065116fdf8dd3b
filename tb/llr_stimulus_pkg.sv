// Ubrique-LLR bench stimulus

package llr_stimulus_pkg;

  localparam int KIND_DATA = 0;
  localparam int KIND_FIRST = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_RESERVED = 3;

  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_LEAD = 2;

  typedef struct packed {
    int kind;
    int code;
    int i;
    int q;
    int gap;
  } beat_t;

  typedef struct packed {
    int amplitude;
    int sigma;
    bit balanced;
  } window_kind_t;

  // Stored streams that break the rules
  localparam int STREAM_KEEP = 0;
  localparam int STREAM_LOSE = 1;
  localparam int STREAM_STOP = 2;
  localparam int STREAM_SHORT = 3;
  localparam int STREAM_TRAIL = 4;
  localparam int STREAM_EXTRA = 5;
  localparam int STREAM_REPEAT = 6;
  localparam int STREAM_PAUSE = 7;
  localparam int STREAM_STRAY = 8;
  localparam int STREAM_LATE = 9;

  typedef struct packed {
    int kind;
    int position;
  } stream_fault_t;

  function automatic stream_fault_t stream_fault(int kind, int position = 0);
    stream_fault_t fault;
    fault.kind = kind;
    fault.position = position;
    return fault;
  endfunction

  // Pseudo-random numbers, xorshift64*, the same in every simulator
  class llr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'((next() >> 20) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Sum of four uniforms with standard deviation sigma
    function int noise(int sigma);
      int half = (sigma * 866) / 1000;
      int sum = 0;
      for (int n = 0; n < 4; n++)
        sum += range(-half, half);
      return sum;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] value;
      for (int n = 0; n < 4; n++)
        value[64*n +: 64] = next();
      return value;
    endfunction
  endclass

  // Component level of the 64QAM labelling: sign, outer and inner bit
  function automatic int component_level(bit sign_bit, bit outer_bit, bit inner_bit);
    int size = outer_bit ? (inner_bit ? 7 : 5) : (inner_bit ? 1 : 3);
    return sign_bit ? -size : size;
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int signed16(int value);
    value = value & 65535;
    return (value >= 32768) ? value - 65536 : value;
  endfunction

  function automatic window_kind_t kind(int amplitude, int sigma, bit balanced = 0);
    window_kind_t result;
    result.amplitude = amplitude;
    result.sigma = sigma;
    result.balanced = balanced;
    return result;
  endfunction

  // Sigma per dimension for an SNR in dB over the signal power 42 A^2
  function automatic int sigma_for(int amplitude, real snr_db);
    real noise_power = 42.0 * amplitude * amplitude / (10.0 ** (snr_db / 10.0));
    return int'($sqrt(noise_power / 2.0));
  endfunction

  // One TTI of a carrier, with its error injections
  class llr_tti_plan;
    int codes;
    int order;
    int length;
    int gap_percent;
    int gap_max;
    int skip_code;
    int skip_position;
    int breach_code [$];
    int breach_window [$];
    int breach_count [$];
    int stray_count;
    int stray_code;
    int stray_after;
    int reserved_count;
    int extra_count;
    int close_gap;
    int first_code;
    int config_after;
    int config_codes;
    bit config_retx;
    int config_scale;
    int config_clip;
    window_kind_t kinds [15];

    function new(int codes);
      this.codes = codes;
      order = ORDER_ROUND_ROBIN;
      length = 480;
      gap_percent = 0;
      gap_max = 1;
      skip_code = -1;
      skip_position = -1;
      stray_count = 0;
      stray_code = 15;
      stray_after = -1;
      reserved_count = 0;
      extra_count = 0;
      config_after = -1;
      close_gap = 0;
      first_code = -1;
      for (int window = 0; window < 15; window++)
        kinds[window] = '0;
    endfunction

    // Code sends its lead symbol and count more while window is still open
    function void add_breach(int code, int window, int count);
      breach_code.push_back(code);
      breach_window.push_back(window);
      breach_count.push_back(count);
    endfunction

    // Configuration beat in the middle of the TTI, pending until the next TTI start
    function void add_late_config(int after, int codes, bit retx, int scale, int clip);
      config_after = after;
      config_codes = codes;
      config_retx = retx;
      config_scale = scale;
      config_clip = clip;
    endfunction

    function void set_kinds(window_kind_t all_windows);
      for (int window = 0; window < 15; window++)
        kinds[window] = all_windows;
    endfunction
  endclass

  // Beats of one carrier, in the order they are sent
  class llr_stream;
    beat_t beats [$];
    llr_random random;
    int ttis;
    window_kind_t kind_of [int];

    function new(longint unsigned seed);
      random = new(seed);
      ttis = 0;
    endfunction

    function void push(int kind, int code, int i, int q, int gap);
      beat_t beat;
      beat.kind = kind;
      beat.code = code;
      beat.i = i;
      beat.q = q;
      beat.gap = gap;
      beats.push_back(beat);
    endfunction

    function void add_config(int codes, bit retx, int scale, int clip, int gap = 0);
      int i = codes & 15;
      int q = (scale & 255) | ((clip & 15) << 8);
      if (retx)
        i = i | 16;
      // Fill reserved bits, which must be ignored
      i = i | (random.range(0, 2047) << 5);
      q = q | (random.range(0, 15) << 12);
      push(KIND_CONFIG, random.below(16), signed16(i), signed16(q), gap);
    endfunction

    function void add_stray(int code, int gap = 0);
      push(KIND_DATA, code, random.range(-20000, 20000), random.range(-20000, 20000), gap);
    endfunction

    function int large_sample();
      int size = random.range(16384, 32767);
      return random.chance(50) ? -size : size;
    endfunction

    function void add_reserved(int gap = 0);
      push(KIND_RESERVED, random.below(16), random.range(-32768, 32767), random.range(-32768, 32767), gap);
    endfunction

    function int next_gap(llr_tti_plan plan);
      if (plan.gap_percent > 0 && random.chance(plan.gap_percent))
        return random.range(1, plan.gap_max);
      return 0;
    endfunction

    // Legal order with codes drifting apart within the contract
    function void random_order(int codes, ref int order_code [$], ref int order_position [$]);
      int count [15];
      int allowed [$];
      int low;
      for (int code = 0; code < codes; code++)
        count[code] = 0;
      forever begin
        low = 480;
        for (int code = 0; code < codes; code++)
          if (count[code] < low)
            low = count[code];
        if (low == 480)
          break;
        allowed.delete();
        for (int code = 0; code < codes; code++) begin
          int position = count[code];
          if (position < 480 && (position == 0 || low >= 32 * ((position - 1) / 32)))
            allowed.push_back(code);
        end
        begin
          int chosen = allowed[random.below(allowed.size())];
          order_code.push_back(chosen);
          order_position.push_back(count[chosen]);
          count[chosen]++;
        end
      end
    endfunction

    function void add_tti(llr_tti_plan plan);
      int order_code [$];
      int order_position [$];
      int symbol_i [15][480];
      int symbol_q [15][480];
      int codes = plan.codes;
      int strays = plan.stray_count;
      int closing [15];
      int reserved = plan.reserved_count;

      // Draw the symbols of every window
      for (int window = 0; window < 15; window++) begin
        window_kind_t this_kind = plan.kinds[window];
        int points [$];
        kind_of[16 * ttis + window] = this_kind;
        for (int n = 0; n < 32 * codes; n++)
          points.push_back(this_kind.balanced ? n % 64 : random.below(64));
        if (this_kind.balanced)
          for (int n = points.size() - 1; n > 0; n--) begin
            int other = random.below(n + 1);
            int held = points[n];
            points[n] = points[other];
            points[other] = held;
          end
        for (int code = 0; code < codes; code++)
          for (int position = 0; position < 32; position++) begin
            int point = points[32 * code + position];
            int level_i = component_level(point[0], point[2], point[4]);
            int level_q = component_level(point[1], point[3], point[5]);
            int value_i = level_i * this_kind.amplitude;
            int value_q = level_q * this_kind.amplitude;
            if (this_kind.sigma > 0) begin
              value_i += random.noise(this_kind.sigma);
              value_q += random.noise(this_kind.sigma);
            end
            symbol_i[code][32 * window + position] = saturate16(value_i);
            symbol_q[code][32 * window + position] = saturate16(value_q);
          end
      end

      // Order the symbols
      if (plan.order == ORDER_RANDOM && codes > 0) begin
        random_order(codes, order_code, order_position);
      end else begin
        for (int position = 0; position < 480; position++)
          for (int code = 0; code < codes; code++) begin
            order_code.push_back(code);
            order_position.push_back(position);
          end
      end

      // Move each window's lead symbol ahead of another code's last symbol of the window,
      // taking the codes as leader from the last one down so that the last code leads too
      if (plan.order == ORDER_LEAD && codes > 1)
        for (int window = 0; window < 14; window++) begin
          int leader = codes - 1 - window % codes;
          int follower = (leader + 1) % codes;
          int from = -1;
          int to = -1;

          // Take out the leader's last symbol of the window and its lead symbol
          foreach (order_code[n])
            if (order_code[n] == leader && order_position[n] == 32 * window + 31)
              from = n;
          order_code.delete(from);
          order_position.delete(from);
          foreach (order_code[n])
            if (order_code[n] == leader && order_position[n] == 32 * window + 32)
              from = n;
          order_code.delete(from);
          order_position.delete(from);

          // Put both back just before the follower's last symbol of the window
          foreach (order_code[n])
            if (order_code[n] == follower && order_position[n] == 32 * window + 31)
              to = n;
          order_code.insert(to, leader);
          order_position.insert(to, 32 * window + 32);
          order_code.insert(to, leader);
          order_position.insert(to, 32 * window + 31);

          // Let the leader go on right after the symbol that closes the window
          from = -1;
          to = -1;
          foreach (order_code[n]) begin
            if (order_code[n] == leader && order_position[n] == 32 * window + 33)
              from = n;
            if (order_position[n] == 32 * window + 31)
              to = n + 1;
          end
          if (from > to) begin
            order_code.delete(from);
            order_position.delete(from);
            order_code.insert(to, leader);
            order_position.insert(to, 32 * window + 33);
          end
        end

      // Move each burst, with its code's end of the window, ahead of another code's end of the window
      foreach (plan.breach_code[b]) begin
        int code = plan.breach_code[b];
        int window = plan.breach_window[b];
        int anchor = -1;
        int moved [$];
        foreach (order_code[n])
          if (order_code[n] != code && order_position[n] == 32 * window + 31)
            anchor = n;
        foreach (order_code[n])
          if (order_code[n] == code && order_position[n] >= 32 * window + 31 && order_position[n] <= 32 * window + 32 + plan.breach_count[b] &&
              n > anchor)
            moved.push_back(order_position[n]);
        for (int n = order_code.size() - 1; n > anchor; n--)
          if (order_code[n] == code && order_position[n] >= 32 * window + 31 && order_position[n] <= 32 * window + 32 + plan.breach_count[b]) begin
            order_code.delete(n);
            order_position.delete(n);
          end
        foreach (moved[m]) begin
          order_code.insert(anchor + m, code);
          order_position.insert(anchor + m, moved[m]);
        end
      end

      // Lose one symbol
      if (plan.skip_code >= 0)
        foreach (order_code[n])
          if (order_code[n] == plan.skip_code && order_position[n] == plan.skip_position) begin
            order_code.delete(n);
            order_position.delete(n);
            break;
          end

      // Cut the TTI short
      for (int n = order_code.size() - 1; n >= 0; n--)
        if (order_position[n] >= plan.length) begin
          order_code.delete(n);
          order_position.delete(n);
        end

      // Find the symbol that closes each window, to hold it back by close_gap cycles
      for (int window = 0; window < 15; window++)
        closing[window] = -1;
      foreach (order_code[n])
        closing[order_position[n] / 32] = n;

      // Send the TTI-start symbol, then the rest with strays mixed in
      if (codes == 0 || plan.first_code >= 0)
        push(KIND_FIRST, (plan.first_code >= 0) ? plan.first_code : random.below(16), random.range(-9000, 9000),
             random.range(-9000, 9000), next_gap(plan));
      foreach (order_code[n]) begin
        int code = order_code[n];
        int position = order_position[n];
        if (n == plan.config_after && n > 0)
          add_config(plan.config_codes, plan.config_retx, plan.config_scale, plan.config_clip, next_gap(plan));
        if (plan.stray_after >= 0 && n == plan.stray_after) begin
          for (int extra = 0; extra < strays; extra++)
            add_stray(plan.stray_code, next_gap(plan));
          strays = 0;
        end
        if (plan.stray_after < 0 && n > 0 && strays > 0 && random.below(order_code.size()) < 2 * strays) begin
          add_stray(plan.stray_code, next_gap(plan));
          strays--;
        end
        if (n > 0 && reserved > 0 && random.below(order_code.size()) < 2 * reserved) begin
          add_reserved(next_gap(plan));
          reserved--;
        end
        push((n == 0 && plan.first_code < 0) ? KIND_FIRST : KIND_DATA, code, symbol_i[code][position], symbol_q[code][position],
             (plan.close_gap > 0 && n == closing[position / 32]) ? plan.close_gap : next_gap(plan));
      end
      for (int n = 0; n < strays; n++)
        add_stray(plan.stray_code, next_gap(plan));
      for (int n = 0; n < reserved; n++)
        add_reserved(next_gap(plan));

      // Send large symbols past the TTI's last one on every code, which must be dropped
      for (int extra = 0; extra < plan.extra_count; extra++)
        for (int code = 0; code < codes; code++)
          push(KIND_DATA, code, large_sample(), large_sample(), next_gap(plan));
      ttis++;
    endfunction
  endclass

endpackage
