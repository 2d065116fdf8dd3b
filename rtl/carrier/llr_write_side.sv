// Window write side

module llr_write_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Queue head
  input  logic        head_valid,
  input  logic        head_config,
  input  logic        head_first,
  input  logic [3:0]  head_code,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  output logic        pop,

  // Window handover to the read side
  output logic        close_valid,
  output logic        close_half,
  output logic [3:0]  close_codes,
  output logic        close_retx,
  output logic [7:0]  close_scale,
  output logic [3:0]  close_clip,
  output logic        close_error,
  output logic [3:0]  close_window,
  output logic [3:0]  close_tti,
  input  logic        free_valid,
  input  logic        free_half,

  // Memory write port
  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  // Moment unit
  output logic        sample_valid,
  output logic        sample_half,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        clear_valid,
  output logic        clear_half
);

  localparam int CODES = 15;
  localparam logic [3:0] NO_WINDOW = 4'd15;

  // Configuration and TTI state
  logic [3:0]  pending_codes;
  logic        pending_retx;
  logic [7:0]  pending_scale;
  logic [3:0]  pending_clip;
  logic [3:0]  codes;
  logic        retx;
  logic [7:0]  scale;
  logic [3:0]  clip;
  logic [3:0]  tti;
  logic [3:0]  window;
  logic        half;
  logic        fresh;
  logic [8:0]  count [CODES];
  logic [14:0] window_error;
  logic [1:0]  read_owned;
  logic [1:0]  clear_pending;

  // Split the head beat
  logic config_beat;
  logic start_beat;
  logic symbol_beat;

  assign config_beat = head_valid && head_config;
  assign start_beat = head_valid && !head_config && head_first && !fresh;
  assign symbol_beat = head_valid && !head_config && (!head_first || fresh);

  // Keep, per code, how many whole windows its count is ahead of the open
  // window, so the head is classified without comparing window numbers.
  logic [3:0]       ahead [CODES];
  logic [CODES-1:0] reached;
  logic             closing;

  assign closing = (window != NO_WINDOW) && (&reached);

  // Classify every code's next position against the open window
  logic             early_window;
  logic             earlier_window;
  logic [CODES-1:0] in_window_now;
  logic [CODES-1:0] in_window_next;
  logic [CODES-1:0] lead_now;
  logic [CODES-1:0] lead_next;
  logic [CODES-1:0] beyond;

  assign early_window = window <= 4'd13;
  assign earlier_window = window <= 4'd12;

  for (genvar code = 0; code < CODES; code++) begin : g_classify
    logic window_start;

    assign window_start = count[code][4:0] == 5'd0;
    assign in_window_now[code] = ahead[code] == 4'd0;
    assign in_window_next[code] = ahead[code] == 4'd1;
    assign lead_now[code] = window_start && ahead[code] == 4'd1 && early_window;
    assign lead_next[code] = window_start && ahead[code] == 4'd2 && earlier_window;
    assign beyond[code] = count[code][8:5] == 4'd15;
  end

  // Select the head code
  logic [8:0] position;
  logic       head_in_window_now;
  logic       head_in_window_next;
  logic       head_lead_now;
  logic       head_lead_next;
  logic       head_beyond;

  always_comb begin
    position = 9'd0;
    head_in_window_now = 1'b0;
    head_in_window_next = 1'b0;
    head_lead_now = 1'b0;
    head_lead_next = 1'b0;
    head_beyond = 1'b0;
    for (int code = 0; code < CODES; code++) begin
      if (head_code == 4'(code)) begin
        position = count[code];
        head_in_window_now = in_window_now[code];
        head_in_window_next = in_window_next[code];
        head_lead_now = lead_now[code];
        head_lead_next = lead_next[code];
        head_beyond = beyond[code];
      end
    end
  end

  // Decide what happens to a data symbol
  logic       open_half;
  logic [3:0] open_window;
  logic       code_ok;
  logic       in_window;
  logic       lead;
  logic       advance;
  logic       write;
  logic       breach;
  logic       code_error;
  logic       target;
  logic [1:0] usable;
  logic       stall;
  logic       accept;

  // A window closes in the cycle after its last symbol, so the symbol
  // decided in that cycle already belongs to the next window.
  assign open_half = half ^ closing;
  assign open_window = closing ? window + 4'd1 : window;
  assign code_ok = head_code < codes;
  assign in_window = closing ? head_in_window_next : head_in_window_now;
  assign lead = closing ? head_lead_next : head_lead_now;
  assign advance = symbol_beat && code_ok && !head_beyond;
  assign write = advance && (in_window || lead);
  assign breach = advance && !(in_window || lead);
  assign code_error = symbol_beat && !code_ok && open_window != NO_WINDOW;
  assign target = in_window ? open_half : !open_half;

  // The closing half passes to the read side at the end of this cycle.
  for (genvar index = 0; index < 2; index++) begin : g_usable
    assign usable[index] = !read_owned[index] && !clear_pending[index] && !(closing && half == 1'(index));
  end

  assign stall = write && !usable[target];
  assign accept = write && !stall;
  assign pop = config_beat || (symbol_beat && !stall);

  // Take configuration beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_codes <= 4'd0;
      pending_retx <= 1'b0;
      pending_scale <= 8'd0;
      pending_clip <= 4'd0;
    end else if (config_beat) begin
      pending_codes <= head_i[3:0];
      pending_retx <= head_i[4];
      pending_scale <= head_q[7:0];
      pending_clip <= head_q[11:8];
    end
  end

  // Start a TTI, or first drop the window that is still open
  logic drop;
  logic start;

  assign drop = start_beat && !closing && window != NO_WINDOW;
  assign start = start_beat && !closing && window == NO_WINDOW;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codes <= 4'd0;
      retx <= 1'b0;
      scale <= 8'd0;
      clip <= 4'd0;
      tti <= 4'd15;
      fresh <= 1'b0;
    end else begin
      if (start) begin
        codes <= pending_codes;
        retx <= pending_retx;
        scale <= pending_scale;
        clip <= pending_clip;
        tti <= tti + 4'd1;
      end
      if (start)
        fresh <= 1'b1;
      else if (symbol_beat && !stall)
        fresh <= 1'b0;
    end
  end

  // Step the open window and its half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= NO_WINDOW;
      half <= 1'b0;
    end else if (start) begin
      window <= (pending_codes == 4'd0) ? NO_WINDOW : 4'd0;
    end else if (drop) begin
      window <= NO_WINDOW;
    end else if (closing) begin
      window <= window + 4'd1;
      half <= !half;
    end
  end

  // Count positions per code
  for (genvar code = 0; code < CODES; code++) begin : g_count
    logic       step;
    logic       window_end;
    logic [3:0] ahead_next;

    assign step = advance && !stall && head_code == 4'(code);
    assign window_end = step && count[code][4:0] == 5'd31;
    assign ahead_next = ahead[code] + {3'd0, window_end} - {3'd0, closing};

    always_ff @(posedge clk) begin
      if (!rst_n || start)
        count[code] <= 9'd0;
      else if (step)
        count[code] <= position + 9'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        ahead[code] <= 4'd0;
        reached[code] <= 4'(code) >= pending_codes;
      end else if (window_end || closing) begin
        ahead[code] <= ahead_next;
        reached[code] <= 4'(code) >= codes || ahead_next != 4'd0;
      end
    end
  end

  // Mark windows in error
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      window_error <= 15'd0;
    end else begin
      if (code_error)
        window_error[open_window] <= 1'b1;
      if (breach)
        window_error[position[8:5]] <= 1'b1;
    end
  end

  // Hand a closed window to the read side
  assign close_valid = closing;
  assign close_half = half;
  assign close_codes = codes;
  assign close_retx = retx;
  assign close_scale = scale;
  assign close_clip = clip;
  assign close_error = window_error[window];
  assign close_window = window;
  assign close_tti = tti;

  // Track the halves owned by the read side and their pending clears.
  // The moment unit keeps a clear in order with the samples before it, so
  // a clear may follow the last sample of its half in the next cycle.
  logic clear_issue;
  logic clear_select;

  assign clear_issue = |clear_pending;
  assign clear_select = !clear_pending[0];

  for (genvar index = 0; index < 2; index++) begin : g_owner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_owned[index] <= 1'b0;
        clear_pending[index] <= 1'b0;
      end else begin
        if (closing && half == 1'(index))
          read_owned[index] <= 1'b1;
        else if (free_valid && free_half == 1'(index))
          read_owned[index] <= 1'b0;

        if ((free_valid && free_half == 1'(index)) || (drop && !read_owned[index]))
          clear_pending[index] <= 1'b1;
        else if (clear_issue && clear_select == 1'(index))
          clear_pending[index] <= 1'b0;
      end
    end
  end

  // Hold even symbols until their odd partner arrives
  logic [31:0] hold [CODES];
  logic [31:0] hold_word;

  for (genvar code = 0; code < CODES; code++) begin : g_hold
    logic        hold_clk;
    logic [31:0] value;

    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (accept && !position[0] && head_code == 4'(code)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      value <= {head_q, head_i};
    end

    assign hold[code] = value;
  end

  always_comb begin
    hold_word = 32'd0;
    for (int code = 0; code < CODES; code++) begin
      if (head_code == 4'(code))
        hold_word = hold[code];
    end
  end

  // Register the memory write and the moment sample
  logic symbol_clk;
  logic pair_clk;

  llr_clk_gate u_symbol_gate (
    .clk       (clk),
    .enable    (accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  llr_clk_gate u_pair_gate (
    .clk       (clk),
    .enable    (accept && position[0]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  logic [31:0] symbol_word;
  logic [31:0] partner_word;

  always_ff @(posedge symbol_clk) begin
    symbol_word <= {head_q, head_i};
    sample_half <= target;
  end

  always_ff @(posedge pair_clk) begin
    partner_word <= hold_word;
    write_address <= {head_code, position[4:1]};
  end

  assign write_data = {symbol_word, partner_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      sample_valid <= 1'b0;
      clear_valid <= 1'b0;
      clear_half <= 1'b0;
    end else begin
      write_enable[0] <= accept && position[0] && !target;
      write_enable[1] <= accept && position[0] && target;
      sample_valid <= accept;
      clear_valid <= clear_issue;
      clear_half <= clear_select;
    end
  end

  // An even symbol is sampled from the same register before its pair is written.
  assign sample_i = symbol_word[15:0];
  assign sample_q = symbol_word[31:16];

endmodule
