// Demap lane

module llr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,
  input  logic        in_valid,
  input  logic        in_llr_pass,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [18:0] amplitude,
  input  logic [11:0] gain,
  input  logic [5:0]  shift,
  input  logic [3:0]  clip,
  output logic        out_valid,
  output logic [18:0] out_c,
  output logic [6:0]  out_e,
  output logic [29:0] out_llr
);

  // Track valids, one chain per pass
  logic [5:1] llr_valid;
  logic [5:1] decision_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= '0;
      decision_valid <= '0;
    end else begin
      llr_valid <= {llr_valid[4:1], in_valid & in_llr_pass};
      decision_valid <= {decision_valid[4:1], in_valid & ~in_llr_pass};
    end
  end

  assign out_valid = llr_valid[5] | decision_valid[5];

  // Gate each stage and pass
  logic       clk_stage1;
  logic [5:2] clk_llr;
  logic [5:2] clk_decision;

  llr_clk_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (in_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_stage1)
  );

  for (genvar s = 2; s <= 5; s++) begin : g_gate
    llr_clk_gate u_gate_llr (
      .clk       (clk),
      .enable    (llr_valid[s-1]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_llr[s])
    );

    llr_clk_gate u_gate_decision (
      .clk       (clk),
      .enable    (decision_valid[s-1]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_decision[s])
    );
  end

  // Stage 1: take magnitudes and settings
  logic [1:0][15:0] s1_magnitude;
  logic [1:0]       s1_negative;
  logic [18:0]      s1_amplitude;
  logic [20:0]      s1_amplitude3;
  logic [11:0]      s1_gain;
  logic [5:0]       s1_right;
  logic [3:0]       s1_clip;

  // Every setting is sampled with its symbol, so passes may follow back to back.
  always_ff @(posedge clk_stage1) begin
    s1_magnitude[0] <= in_i[15] ? -in_i : in_i;
    s1_magnitude[1] <= in_q[15] ? -in_q : in_q;
    s1_negative <= {in_q[15], in_i[15]};
    s1_amplitude <= amplitude;
    s1_amplitude3 <= {2'b00, amplitude} + {1'b0, amplitude, 1'b0};
    s1_gain <= gain;
    s1_right <= shift - 6'd1;
    s1_clip <= clip;
  end

  // Stage 2: slice and reduce the products
  logic [1:0][2:0]  region;
  logic [1:0][26:0] gx_sum;
  logic [1:0][26:0] gx_carry;
  logic [30:0]      ga_sum;
  logic [30:0]      ga_carry;

  for (genvar c = 0; c < 2; c++) begin : g_stage2
    logic [11:0][26:0] gx_rows;

    // Compare u = 16|x| with 2A, 4A and 6A
    assign region[c][0] = {s1_magnitude[c], 3'b000} >= s1_amplitude;
    assign region[c][1] = {1'b0, s1_magnitude[c], 2'b00} >= s1_amplitude;
    assign region[c][2] = {2'b00, s1_magnitude[c], 3'b000} >= s1_amplitude3;

    for (genvar j = 0; j < 12; j++) begin : g_row
      assign gx_rows[j] = s1_gain[j] ? ({11'b0, s1_magnitude[c]} << j) : '0;
    end

    llr_csa_tree #(
      .ROWS  (12),
      .WIDTH (27)
    ) u_gx_tree (
      .rows  (gx_rows),
      .sum   (gx_sum[c]),
      .carry (gx_carry[c])
    );
  end

  logic [11:0][30:0] ga_rows;

  for (genvar j = 0; j < 12; j++) begin : g_ga_row
    assign ga_rows[j] = s1_gain[j] ? ({12'b0, s1_amplitude} << j) : '0;
  end

  llr_csa_tree #(
    .ROWS  (12),
    .WIDTH (31)
  ) u_ga_tree (
    .rows  (ga_rows),
    .sum   (ga_sum),
    .carry (ga_carry)
  );

  logic [1:0][2:0]  s2_region;
  logic [1:0][1:0]  s2_level;
  logic [1:0][26:0] s2_gx_sum;
  logic [1:0][26:0] s2_gx_carry;
  logic [30:0]      s2_ga_sum;
  logic [30:0]      s2_ga_carry;
  logic [1:0]       s2_negative;
  logic [5:0]       s2_right;
  logic [3:0]       s2_clip;
  logic [1:0][15:0] s2_magnitude;

  // Keep the region as a thermometer for the terms and as a count for L
  always_ff @(posedge clk) begin
    s2_region <= region;
    s2_level[0] <= {region[0][1], region[0][0] ^ region[0][1] ^ region[0][2]};
    s2_level[1] <= {region[1][1], region[1][0] ^ region[1][1] ^ region[1][2]};
  end

  always_ff @(posedge clk_llr[2]) begin
    s2_gx_sum <= gx_sum;
    s2_gx_carry <= gx_carry;
    s2_ga_sum <= ga_sum;
    s2_ga_carry <= ga_carry;
    s2_negative <= s1_negative;
    s2_right <= s1_right;
    s2_clip <= s1_clip;
  end

  always_ff @(posedge clk_decision[2]) begin
    s2_magnitude <= s1_magnitude;
  end

  // Stage 3: add up G|x|, 3G|x|, GA, 3GA and 5GA
  logic [1:0][26:0] gx;
  logic [1:0][28:0] gx3;
  logic [30:0]      ga;
  logic [32:0]      ga3;
  logic [32:0]      ga5;

  for (genvar c = 0; c < 2; c++) begin : g_gx
    logic [3:0][28:0] gx3_rows;
    logic [28:0]      gx3_sum;
    logic [28:0]      gx3_carry;

    llr_adder #(
      .WIDTH  (27),
      .SPARSE (1'b1)
    ) u_gx_add (
      .a        (s2_gx_sum[c]),
      .b        (s2_gx_carry[c]),
      .carry_in (1'b0),
      .sum      (gx[c])
    );

    assign gx3_rows[0] = {2'b00, s2_gx_sum[c]};
    assign gx3_rows[1] = {2'b00, s2_gx_carry[c]};
    assign gx3_rows[2] = {1'b0, s2_gx_sum[c], 1'b0};
    assign gx3_rows[3] = {1'b0, s2_gx_carry[c], 1'b0};

    llr_csa_tree #(
      .ROWS  (4),
      .WIDTH (29)
    ) u_gx3_tree (
      .rows  (gx3_rows),
      .sum   (gx3_sum),
      .carry (gx3_carry)
    );

    llr_adder #(
      .WIDTH  (29),
      .SPARSE (1'b1)
    ) u_gx3_add (
      .a        (gx3_sum),
      .b        (gx3_carry),
      .carry_in (1'b0),
      .sum      (gx3[c])
    );
  end

  llr_adder #(
    .WIDTH  (31),
    .SPARSE (1'b1)
  ) u_ga_add (
    .a        (s2_ga_sum),
    .b        (s2_ga_carry),
    .carry_in (1'b0),
    .sum      (ga)
  );

  // Keep 5GA modulo 2^33. It can pass 2^33, but every term that uses it is below 2^33.
  logic [3:0][32:0] ga3_rows;
  logic [3:0][32:0] ga5_rows;
  logic [32:0]      ga3_sum;
  logic [32:0]      ga3_carry;
  logic [32:0]      ga5_sum;
  logic [32:0]      ga5_carry;

  assign ga3_rows[0] = {2'b00, s2_ga_sum};
  assign ga3_rows[1] = {2'b00, s2_ga_carry};
  assign ga3_rows[2] = {1'b0, s2_ga_sum, 1'b0};
  assign ga3_rows[3] = {1'b0, s2_ga_carry, 1'b0};
  assign ga5_rows[0] = {2'b00, s2_ga_sum};
  assign ga5_rows[1] = {2'b00, s2_ga_carry};
  assign ga5_rows[2] = {s2_ga_sum, 2'b00};
  assign ga5_rows[3] = {s2_ga_carry, 2'b00};

  llr_csa_tree #(
    .ROWS  (4),
    .WIDTH (33)
  ) u_ga3_tree (
    .rows  (ga3_rows),
    .sum   (ga3_sum),
    .carry (ga3_carry)
  );

  llr_adder #(
    .WIDTH  (33),
    .SPARSE (1'b1)
  ) u_ga3_add (
    .a        (ga3_sum),
    .b        (ga3_carry),
    .carry_in (1'b0),
    .sum      (ga3)
  );

  llr_csa_tree #(
    .ROWS  (4),
    .WIDTH (33)
  ) u_ga5_tree (
    .rows  (ga5_rows),
    .sum   (ga5_sum),
    .carry (ga5_carry)
  );

  llr_adder #(
    .WIDTH  (33),
    .SPARSE (1'b1)
  ) u_ga5_add (
    .a        (ga5_sum),
    .b        (ga5_carry),
    .carry_in (1'b0),
    .sum      (ga5)
  );

  // Reduce the sum of |x| L over both components, with L = 1 + 2 level
  logic [5:0][18:0] term_rows;
  logic [18:0]      term_sum;
  logic [18:0]      term_carry;
  logic [6:0]       term_e;

  for (genvar c = 0; c < 2; c++) begin : g_term_rows
    assign term_rows[3*c] = {3'b000, s2_magnitude[c]};
    assign term_rows[3*c+1] = s2_level[c][0] ? {2'b00, s2_magnitude[c], 1'b0} : '0;
    assign term_rows[3*c+2] = s2_level[c][1] ? {1'b0, s2_magnitude[c], 2'b00} : '0;
  end

  llr_csa_tree #(
    .ROWS  (6),
    .WIDTH (19)
  ) u_term_tree (
    .rows  (term_rows),
    .sum   (term_sum),
    .carry (term_carry)
  );

  function automatic logic [6:0] level_square(input logic [1:0] level);
    case (level)
      2'd0: return 7'd1;
      2'd1: return 7'd9;
      2'd2: return 7'd25;
      default: return 7'd49;
    endcase
  endfunction

  assign term_e = level_square(s2_level[0]) + level_square(s2_level[1]);

  logic [1:0][26:0] s3_gx;
  logic [1:0][28:0] s3_gx3;
  logic [30:0]      s3_ga;
  logic [32:0]      s3_ga3;
  logic [32:0]      s3_ga5;
  logic [1:0][2:0]  s3_region;
  logic [1:0]       s3_negative;
  logic [5:0]       s3_right;
  logic [3:0]       s3_clip;
  logic [18:0]      s3_c_sum;
  logic [18:0]      s3_c_carry;
  logic [6:0]       s3_e;

  always_ff @(posedge clk_llr[3]) begin
    s3_gx <= gx;
    s3_gx3 <= gx3;
    s3_ga <= ga;
    s3_ga3 <= ga3;
    s3_ga5 <= ga5;
    s3_region <= s2_region;
    s3_negative <= s2_negative;
    s3_right <= s2_right;
    s3_clip <= s2_clip;
  end

  always_ff @(posedge clk_decision[3]) begin
    s3_c_sum <= term_sum;
    s3_c_carry <= term_carry;
    s3_e <= term_e;
  end

  // Stage 4: subtract to |t| G / 8, which is below 2^33
  logic [32:0] ga1;
  logic [32:0] ga2;
  logic [32:0] ga6;

  assign ga1 = {2'b00, s3_ga};
  assign ga2 = {1'b0, s3_ga, 1'b0};
  assign ga6 = {s3_ga3[31:0], 1'b0};

  logic [5:0][32:0] plus;
  logic [5:0][32:0] minus;
  logic [5:0][32:0] magnitude;
  logic [5:0]       negative;

  for (genvar c = 0; c < 2; c++) begin : g_terms
    logic [32:0] gx8;
    logic [32:0] gx16;
    logic [32:0] gx24;
    logic [32:0] gx32;

    assign gx8 = {3'b000, s3_gx[c], 3'b000};
    assign gx16 = {2'b00, s3_gx[c], 4'b0000};
    assign gx24 = {1'b0, s3_gx3[c], 3'b000};
    assign gx32 = {1'b0, s3_gx[c], 5'b00000};

    // Pick the operands for the region of u
    logic [2:0]  region_here;
    logic [32:0] sign_plus;
    logic [32:0] sign_minus;
    logic [32:0] outer_plus;
    logic [32:0] outer_minus;
    logic [32:0] inner_plus;
    logic [32:0] inner_minus;

    assign region_here = s3_region[c];

    always_comb begin
      casez (region_here)
        3'b1??: begin
          sign_plus = gx32;
          sign_minus = ga6;
          outer_plus = gx16;
          outer_minus = s3_ga5;
          inner_plus = gx8;
          inner_minus = s3_ga3;
        end
        3'b01?: begin
          sign_plus = gx24;
          sign_minus = s3_ga3;
          outer_plus = gx8;
          outer_minus = ga2;
          inner_plus = s3_ga3;
          inner_minus = gx8;
        end
        3'b001: begin
          sign_plus = gx16;
          sign_minus = ga1;
          outer_plus = ga2;
          outer_minus = gx8;
          inner_plus = gx8;
          inner_minus = ga1;
        end
        default: begin
          sign_plus = gx8;
          sign_minus = '0;
          outer_plus = s3_ga3;
          outer_minus = gx16;
          inner_plus = ga1;
          inner_minus = gx8;
        end
      endcase
    end

    assign plus[c] = sign_plus;
    assign minus[c] = sign_minus;
    assign plus[c+2] = outer_plus;
    assign minus[c+2] = outer_minus;
    assign plus[c+4] = inner_plus;
    assign minus[c+4] = inner_minus;

    // Take the sign of x, and of t for the outer and inner bits
    assign negative[c] = s3_negative[c];
    assign negative[c+2] = region_here[1];
    assign negative[c+4] = region_here[2] | ~region_here[0];
  end

  for (genvar k = 0; k < 6; k++) begin : g_magnitude
    llr_adder #(
      .WIDTH (33)
    ) u_add (
      .a        (plus[k]),
      .b        (~minus[k]),
      .carry_in (1'b1),
      .sum      (magnitude[k])
    );
  end

  // Decode s - 1 into the bit that lands on y[0] and the bits that make y >= 32
  logic [35:0] first_bit;
  logic [35:0] high_bits;

  for (genvar i = 0; i < 36; i++) begin : g_decode
    assign first_bit[i] = s3_right == 6'(i);
    if (i < 5) begin : g_low
      assign high_bits[i] = 1'b0;
    end else begin : g_high
      assign high_bits[i] = s3_right <= 6'(i - 5);
    end
  end

  logic [18:0] c_total;

  llr_adder #(
    .WIDTH  (19),
    .SPARSE (1'b1)
  ) u_term_add (
    .a        (s3_c_sum),
    .b        (s3_c_carry),
    .carry_in (1'b0),
    .sum      (c_total)
  );

  logic [5:0][32:0] s4_magnitude;
  logic [5:0]       s4_negative;
  logic [35:0]      s4_first_bit;
  logic [35:0]      s4_high_bits;
  logic [3:0]       s4_clip;
  logic [18:0]      s4_c;
  logic [6:0]       s4_e;

  always_ff @(posedge clk_llr[4]) begin
    s4_magnitude <= magnitude;
    s4_negative <= negative;
    s4_first_bit <= first_bit;
    s4_high_bits <= high_bits;
    s4_clip <= s3_clip;
  end

  always_ff @(posedge clk_decision[4]) begin
    s4_c <= c_total;
    s4_e <= s3_e;
  end

  // Stage 5: shift |P| = 8 magnitude right by s - 1, round, clip and sign
  logic [4:0]  clip_negative;
  logic [29:0] llr;

  assign clip_negative = -{1'b0, s4_clip};

  for (genvar k = 0; k < 6; k++) begin : g_round
    logic [35:0] product;
    logic [4:0]  window;
    logic        above;
    logic [4:0]  rounded;
    logic [4:0]  rounded_negative;
    logic        saturate;

    assign product = {s4_magnitude[k], 3'b000};

    for (genvar j = 0; j < 5; j++) begin : g_window
      assign window[j] = |(product[35:j] & s4_first_bit[35-j:0]);
    end

    assign above = |(product & s4_high_bits);

    // The rounded value m = y / 2 + y[0] passes the clip exactly when y >= 2 clip + 1.
    assign rounded = {1'b0, window[4:1]} + {4'b0000, window[0]};
    assign rounded_negative = {1'b1, ~window[4:1]} + {4'b0000, ~window[0]};
    assign saturate = above | (window >= {s4_clip, 1'b1});

    assign llr[5*k+4:5*k] = saturate ? (s4_negative[k] ? clip_negative : {1'b0, s4_clip})
                                     : (s4_negative[k] ? rounded_negative : rounded);
  end

  always_ff @(posedge clk_llr[5]) begin
    out_llr <= llr;
  end

  always_ff @(posedge clk_decision[5]) begin
    out_c <= s4_c;
    out_e <= s4_e;
  end

endmodule
