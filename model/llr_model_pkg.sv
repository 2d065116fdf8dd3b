// Ubrique-LLR reference model

package llr_model_pkg;

  localparam int CODES_MAX = 15;
  localparam int WINDOW_SYMBOLS = 32;
  localparam int TTI_WINDOWS = 15;
  localparam int TTI_SYMBOLS = WINDOW_SYMBOLS * TTI_WINDOWS;
  localparam int WINDOW_MAX = WINDOW_SYMBOLS * CODES_MAX;
  localparam int WORDS_MAX = WINDOW_MAX / 8;

  typedef logic [127:0] wide_t;

  // Arithmetic

  function automatic longint unsigned reciprocal(int codes);
    if (codes <= 0)
      return 0;
    return longint'((524288 + codes) / (2 * codes));
  endfunction

  function automatic wide_t isqrt(wide_t value);
    wide_t root = 0;
    wide_t bit_value = wide_t'(1) << 126;
    wide_t rest = value;
    while (bit_value > rest)
      bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic int msb(wide_t value);
    for (int position = 127; position >= 0; position--)
      if (value[position])
        return position;
    return -1;
  endfunction

  function automatic longint unsigned power(int i, int q);
    longint signed wide_i = i;
    longint signed wide_q = q;
    return longint'(wide_i * wide_i + wide_q * wide_q);
  endfunction

  function automatic longint unsigned rounded_power(longint unsigned p);
    return (p + 2048) >> 12;
  endfunction

  // Blind amplitude A16 from the window's two sums
  function automatic int blind_amplitude(longint unsigned sum2, longint unsigned sum4, int codes);
    wide_t weight = wide_t'(reciprocal(codes));
    wide_t m2 = (wide_t'(sum2) * weight) >> 23;
    wide_t m4 = (wide_t'(sum4) * weight) >> 23;
    wide_t square = (m2 * m2) >> 23;
    wide_t difference;
    wide_t scaled;
    wide_t signal;
    if (square > m4)
      difference = square - m4;
    else
      difference = 0;
    scaled = (difference * 105868) >> 16;
    signal = isqrt(scaled << 8) << 8;
    return int'(isqrt((signal * 6242) >> 10));
  endfunction

  function automatic int magnitude16(int x);
    return (x < 0) ? -16 * x : 16 * x;
  endfunction

  function automatic int decision_level(int x, int a16);
    int u = magnitude16(x);
    if (u < 2 * a16)
      return 1;
    if (u < 4 * a16)
      return 3;
    if (u < 6 * a16)
      return 5;
    return 7;
  endfunction

  // LLR scale as mantissa and exponent, G / 2^e = num / variance
  function automatic void llr_gain(longint unsigned num, longint unsigned variance,
                                   output int gain, output int exponent);
    wide_t n = wide_t'(num);
    wide_t v = wide_t'(variance);
    int floor_log;
    bit at_least;
    if (num == 0) begin
      gain = 0;
      exponent = 0;
      return;
    end

    // Find floor(log2(num / variance)) exactly
    floor_log = msb(n) - msb(v);
    if (floor_log >= 0)
      at_least = n >= (v << floor_log);
    else
      at_least = (n << -floor_log) >= v;
    if (!at_least)
      floor_log = floor_log - 1;
    exponent = 11 - floor_log;

    // Apply the two exponent limits
    if (exponent < -12) begin
      gain = 4095;
      exponent = -12;
    end else if (exponent > 27) begin
      gain = 0;
      exponent = 27;
    end else if (exponent >= 0) begin
      gain = int'((n << exponent) / v);
    end else begin
      gain = int'(n / (v << -exponent));
    end
  endfunction

  // Terms t of one component: sign, outer and inner bit
  function automatic void llr_terms(int x, int a, output int t_sign, output int t_outer, output int t_inner);
    int u = magnitude16(x);
    if (u < 2 * a)
      t_sign = 4 * u;
    else if (u < 4 * a)
      t_sign = 8 * u - 8 * a;
    else if (u < 6 * a)
      t_sign = 12 * u - 24 * a;
    else
      t_sign = 16 * u - 48 * a;
    if (x < 0)
      t_sign = -t_sign;

    if (u < 2 * a)
      t_outer = 24 * a - 8 * u;
    else if (u < 6 * a)
      t_outer = 16 * a - 4 * u;
    else
      t_outer = 40 * a - 8 * u;

    if (u < 4 * a)
      t_inner = 4 * u - 8 * a;
    else
      t_inner = 24 * a - 4 * u;
  endfunction

  function automatic int llr_value(int t, int gain, int exponent, int clip);
    longint signed product = longint'(t) * longint'(gain);
    longint unsigned size = (product < 0) ? longint'(-product) : longint'(product);
    int shift = exponent + 13;
    longint unsigned rounded = (size + (longint'(1) << (shift - 1))) >> shift;
    int limited = (rounded > longint'(clip)) ? clip : int'(rounded);
    return (product < 0) ? -limited : limited;
  endfunction

  // Six LLRs of one symbol, i1 q1 i2 q2 i3 q3 from bit 0 up
  function automatic logic [29:0] symbol_llrs(int i, int q, int a, int gain, int exponent, int clip);
    int terms [6];
    logic [29:0] packed_llrs;
    llr_terms(i, a, terms[0], terms[2], terms[4]);
    llr_terms(q, a, terms[1], terms[3], terms[5]);
    for (int k = 0; k < 6; k++) begin
      int value = llr_value(terms[k], gain, exponent, clip);
      packed_llrs[5*k +: 5] = value[4:0];
    end
    return packed_llrs;
  endfunction

  function automatic int llr_field(logic [239:0] word, int index);
    logic signed [4:0] field = word[5*index +: 5];
    return int'(field);
  endfunction

  // One window of 32 symbols per code

  class llr_model_window;
    int carrier;
    int tti;
    int window;
    int codes;
    bit retx;
    bit error;
    int scale;
    int clip;
    int sym_i [WINDOW_MAX];
    int sym_q [WINDOW_MAX];
    bit written [WINDOW_MAX];
    longint unsigned sum2;
    longint unsigned sum4;

    int a16;
    longint unsigned sum_c;
    longint unsigned sum_e;
    int a_refined;
    longint unsigned residual;
    longint unsigned variance;
    longint unsigned num;
    int gain;
    int exponent;
    logic [239:0] words [WORDS_MAX];

    function new(int carrier, int tti, int window, int codes, bit retx, int scale, int clip);
      this.carrier = carrier;
      this.tti = tti;
      this.window = window;
      this.codes = codes;
      this.retx = retx;
      this.scale = scale;
      this.clip = clip;
      this.error = 0;
      this.sum2 = 0;
      this.sum4 = 0;
      for (int n = 0; n < WINDOW_MAX; n++) begin
        sym_i[n] = 0;
        sym_q[n] = 0;
        written[n] = 0;
      end
    endfunction

    function int symbols();
      return WINDOW_SYMBOLS * codes;
    endfunction

    function int beats();
      return symbols() / 8;
    endfunction

    // Write one symbol and add it to the moments
    function void write(int code, int position, int i, int q);
      int index = WINDOW_SYMBOLS * code + position;
      longint unsigned p = power(i, q);
      longint unsigned r = rounded_power(p);
      sym_i[index] = i;
      sym_q[index] = q;
      written[index] = 1;
      sum2 += p;
      sum4 += r * r;
    endfunction

    // Run both solves and the LLR pass
    function void compute();
      int n = symbols();
      int effective_clip = error ? 0 : clip;
      wide_t product;
      wide_t remainder;

      a16 = blind_amplitude(sum2, sum4, codes);

      // Decision-directed pass
      sum_c = 0;
      sum_e = 0;
      for (int index = 0; index < n; index++) begin
        int level_i = decision_level(sym_i[index], a16);
        int level_q = decision_level(sym_q[index], a16);
        int size_i = (sym_i[index] < 0) ? -sym_i[index] : sym_i[index];
        int size_q = (sym_q[index] < 0) ? -sym_q[index] : sym_q[index];
        sum_c += longint'(size_i * level_i + size_q * level_q);
        sum_e += longint'(level_i * level_i + level_q * level_q);
      end

      // Refine solve
      if (a16 == 0 || sum_e == 0)
        a_refined = 0;
      else
        a_refined = int'((16 * sum_c) / sum_e);
      product = (wide_t'(sum_c) * wide_t'(a_refined)) >> 4;
      if (wide_t'(sum2) > product)
        residual = longint'(wide_t'(sum2) - product);
      else
        residual = 0;
      remainder = (wide_t'(residual) * wide_t'(reciprocal(codes))) >> 24;
      variance = (remainder < 1) ? 1 : longint'(remainder);
      num = longint'(scale) * longint'(a_refined);
      llr_gain(num, variance, gain, exponent);

      // LLR pass
      for (int word = 0; word < WORDS_MAX; word++)
        words[word] = '0;
      for (int index = 0; index < n; index++)
        words[index / 8][30 * (index % 8) +: 30] =
            symbol_llrs(sym_i[index], sym_q[index], a_refined, gain, exponent, effective_clip);
    endfunction

    // L symbols of partition beat number index
    function logic [59:0] lane_beat(int index, int lanes);
      logic [59:0] beat = '0;
      for (int lane = 0; lane < lanes; lane++) begin
        int symbol = lanes * index + lane;
        beat[30 * lane +: 30] = words[symbol / 8][30 * (symbol % 8) +: 30];
      end
      return beat;
    endfunction
  endclass

  // Write side of one carrier

  typedef struct {
    int symbols;
    int before_start;
    int no_codes;
    int code_range;
    int breaches;
    int beyond_tti;
    int short_windows;
    int leads;
    int tti_starts;
    int configs;
  } write_counts_t;

  class llr_carrier_model;
    int carrier;
    bit started;
    int tti_starts;
    int pending_codes;
    bit pending_retx;
    int pending_scale;
    int pending_clip;
    int codes;
    bit retx;
    int scale;
    int clip;
    int count [CODES_MAX];
    int open_window;
    bit window_error [TTI_WINDOWS];
    llr_model_window current;
    llr_model_window following;
    llr_model_window closed [$];
    write_counts_t counts;

    function new(int carrier);
      this.carrier = carrier;
      reset();
    endfunction

    function void reset();
      started = 0;
      tti_starts = 0;
      pending_codes = 0;
      pending_retx = 0;
      pending_scale = 0;
      pending_clip = 0;
      codes = 0;
      retx = 0;
      scale = 0;
      clip = 0;
      open_window = TTI_WINDOWS;
      for (int code = 0; code < CODES_MAX; code++)
        count[code] = 0;
      for (int window = 0; window < TTI_WINDOWS; window++)
        window_error[window] = 0;
      current = null;
      following = null;
      closed.delete();
      counts = '{default: 0};
    endfunction

    function void config_beat(int codes, bit retx, int scale, int clip);
      pending_codes = codes;
      pending_retx = retx;
      pending_scale = scale;
      pending_clip = clip;
      counts.configs++;
    endfunction

    function llr_model_window new_window(int window);
      llr_model_window created = new(carrier, (tti_starts - 1) % 16, window, codes, retx, scale, clip);
      return created;
    endfunction

    function bit window_is_open();
      return started && codes > 0 && open_window < TTI_WINDOWS;
    endfunction

    // Take over the pending settings and drop the open window
    function void tti_start();
      if (window_is_open() && current != null)
        counts.short_windows++;
      codes = pending_codes;
      retx = pending_retx;
      scale = pending_scale;
      clip = pending_clip;
      tti_starts++;
      started = 1;
      for (int code = 0; code < CODES_MAX; code++)
        count[code] = 0;
      for (int window = 0; window < TTI_WINDOWS; window++)
        window_error[window] = 0;
      counts.tti_starts++;
      if (codes > 0) begin
        open_window = 0;
        current = new_window(0);
        following = new_window(1);
      end else begin
        open_window = TTI_WINDOWS;
        current = null;
        following = null;
      end
    endfunction

    function void symbol_beat(bit first, int code, int i, int q);
      int position;
      if (first)
        tti_start();
      if (!started) begin
        counts.before_start++;
        return;
      end
      if (codes == 0) begin
        counts.no_codes++;
        return;
      end
      if (code >= codes) begin
        counts.code_range++;
        if (open_window < TTI_WINDOWS)
          window_error[open_window] = 1;
        return;
      end
      position = count[code];
      if (position >= TTI_SYMBOLS) begin
        counts.beyond_tti++;
        return;
      end
      count[code]++;
      if (position / WINDOW_SYMBOLS == open_window) begin
        current.write(code, position % WINDOW_SYMBOLS, i, q);
        counts.symbols++;
      end else if (position == WINDOW_SYMBOLS * (open_window + 1)) begin
        following.write(code, 0, i, q);
        counts.symbols++;
        counts.leads++;
      end else begin
        window_error[position / WINDOW_SYMBOLS] = 1;
        counts.breaches++;
      end
      close_windows();
    endfunction

    // Close the open window once every code has reached its end
    function void close_windows();
      while (open_window < TTI_WINDOWS) begin
        bit complete = 1;
        for (int code = 0; code < codes; code++)
          if (count[code] < WINDOW_SYMBOLS * (open_window + 1))
            complete = 0;
        if (!complete)
          return;
        current.error = window_error[open_window];
        current.compute();
        closed.push_back(current);
        open_window++;
        current = following;
        following = (open_window + 1 < TTI_WINDOWS) ? new_window(open_window + 1) : null;
        if (open_window == TTI_WINDOWS)
          current = null;
      end
    endfunction
  endclass

  // Output beats of the top

  function automatic logic [12:0] output_user(int carrier, bit header, bit retx, bit error, int window, int tti);
    logic [12:0] user;
    user[0] = header;
    user[2:1] = carrier[1:0];
    user[3] = retx;
    user[4] = error;
    user[8:5] = window[3:0];
    user[12:9] = tti[3:0];
    return user;
  endfunction

  function automatic logic [255:0] header_data(int codes);
    logic [255:0] data = '0;
    data[3:0] = codes[3:0];
    return data;
  endfunction

  function automatic logic [10:0] stored_user(int carrier, int window, int tti, bit error);
    logic [10:0] user;
    user[1:0] = carrier[1:0];
    user[5:2] = window[3:0];
    user[9:6] = tti[3:0];
    user[10] = error;
    return user;
  endfunction

  // Add stored soft bits to one word of LLRs and saturate
  function automatic logic [255:0] combine(logic [239:0] llrs, logic [239:0] stored, bit stored_error);
    logic [255:0] result = '0;
    for (int k = 0; k < 48; k++) begin
      int sum = llr_field(llrs, k) + (stored_error ? 0 : llr_field(stored, k));
      if (sum > 15)
        sum = 15;
      if (sum < -15)
        sum = -15;
      result[5*k +: 5] = sum[4:0];
    end
    return result;
  endfunction

  // Stored streams

  localparam int STORED_WAIT = 4096;

  // Pair the data beats of a retransmission window with the stored beats of its stream, given the
  // tlast of each stored beat that matches the window, in the order sent. A data beat gets -1 once the
  // stream has ended, at an early tlast or at the beat that found no stored beat left.
  class llr_stream_match;
    int stored [$];
    int timeout_beat;
    int ended_at;
    int spare_from;

    function new(int beats, bit last [$]);
      int next = 0;
      bit ended = 0;
      timeout_beat = -1;
      ended_at = -1;
      for (int beat = 0; beat < beats; beat++) begin
        if (ended) begin
          stored.push_back(-1);
        end else if (next < last.size()) begin
          stored.push_back(next);
          if (last[next] && beat != beats - 1) begin
            ended = 1;
            ended_at = beat + 1;
          end
          next++;
        end else begin
          stored.push_back(-1);
          timeout_beat = beat;
          ended = 1;
          ended_at = beat;
        end
      end
      spare_from = next;
    endfunction
  endclass

endpackage
