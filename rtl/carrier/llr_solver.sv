// Blind and refine solver

module llr_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,
  input  logic        blind_start,
  input  logic        refine_start,
  input  logic [3:0]  codes,
  input  logic [39:0] s2,
  input  logic [46:0] s4,
  input  logic [17:0] a16_in,
  input  logic [27:0] c_sum,
  input  logic [15:0] e_sum,
  input  logic [7:0]  scale,
  output logic        busy,
  output logic        blind_done,
  output logic [17:0] a16,
  output logic        refine_done,
  output logic [18:0] a_ref,
  output logic [11:0] gain,
  output logic [5:0]  shift
);

  // Count steps. A start comes in step 0 and done in the last step.
  localparam logic [4:0] BLIND_LAST = 5'd30;
  localparam logic [4:0] REFINE_LAST = 5'd29;

  logic       refine_mode;
  logic [4:0] step;
  logic       finish;
  logic       blind_next;
  logic       refine_next;
  logic [4:0] step_next;

  assign finish = busy & (step == (refine_mode ? REFINE_LAST : BLIND_LAST));
  assign blind_next = blind_start | (busy & ~refine_mode & ~finish);
  assign refine_next = refine_start | (busy & refine_mode & ~finish);
  assign step_next = (blind_start | refine_start) ? 5'd1 : step + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= blind_next | refine_next;
    end
  end

  always_ff @(posedge clk) begin
    refine_mode <= refine_next;
    step <= step_next;
  end

  // Register the actions of each step one step ahead
  localparam int ISSUE_S4 = 0;
  localparam int ISSUE_M2_LOW = 1;
  localparam int ISSUE_M2_HIGH = 2;
  localparam int ISSUE_C_LOW = 3;
  localparam int ISSUE_C_HIGH = 4;
  localparam int ISSUE_NUM = 5;
  localparam int ISSUE_RW = 6;
  localparam int PRODUCT_LOAD = 7;
  localparam int ADD_M4 = 8;
  localparam int ADD_S2 = 9;
  localparam int ADD_PRODUCT = 10;
  localparam int M2_LOAD = 11;
  localparam int SIGNAL_LOAD = 12;
  localparam int AMPLITUDE_LOAD = 13;
  localparam int ROOT_LOAD = 14;
  localparam int AMPLITUDE_ROOT = 15;
  localparam int ROOT_STEP = 16;
  localparam int DIVIDE_STEP = 17;
  localparam int REFERENCE_LOAD = 18;
  localparam int NUMERATOR_COUNT = 19;
  localparam int NUMERATOR_LOAD = 20;
  localparam int DENOMINATOR_COUNT = 21;
  localparam int DENOMINATOR_LOAD = 22;
  localparam int DIVISOR_LOAD = 23;
  localparam int SCALE_LOAD = 24;
  localparam int BLIND_DONE = 25;
  localparam int REFINE_DONE = 26;
  localparam int ACTIONS = 27;

  function automatic logic [ACTIONS-1:0] schedule(input logic refine, input logic [4:0] at);
    logic [ACTIONS-1:0] act;
    act = '0;
    if (!refine) begin
      act[ISSUE_S4] = at == 5'd1;
      act[ISSUE_M2_LOW] = at == 5'd3;
      act[ISSUE_M2_HIGH] = at == 5'd4;
      act[PRODUCT_LOAD] = at == 5'd2 || at == 5'd3 || at == 5'd5 || at == 5'd6;
      act[M2_LOAD] = at == 5'd3;
      act[ADD_M4] = at == 5'd5;
      act[ADD_PRODUCT] = at == 5'd6;
      act[SIGNAL_LOAD] = at == 5'd7;
      act[ROOT_LOAD] = at == 5'd8 || at == 5'd21;
      act[ROOT_STEP] = (at >= 5'd9 && at <= 5'd19) || (at >= 5'd22 && at <= 5'd29);
      act[AMPLITUDE_LOAD] = at == 5'd20;
      act[AMPLITUDE_ROOT] = at == 5'd21;
      act[BLIND_DONE] = at == BLIND_LAST;
    end else begin
      act[DIVIDE_STEP] = (at >= 5'd1 && at <= 5'd10) || (at >= 5'd21 && at <= 5'd27);
      act[ISSUE_C_LOW] = at == 5'd11;
      act[REFERENCE_LOAD] = at == 5'd11;
      act[ISSUE_C_HIGH] = at == 5'd12;
      act[ISSUE_NUM] = at == 5'd13;
      act[ADD_S2] = at == 5'd13;
      act[ADD_PRODUCT] = at == 5'd14;
      act[ISSUE_RW] = at == 5'd15;
      act[PRODUCT_LOAD] = at == 5'd13 || at == 5'd14 || at == 5'd15 || at == 5'd17;
      act[NUMERATOR_COUNT] = at == 5'd16;
      act[NUMERATOR_LOAD] = at == 5'd17;
      act[DENOMINATOR_COUNT] = at == 5'd18;
      act[DENOMINATOR_LOAD] = at == 5'd19;
      act[DIVISOR_LOAD] = at == 5'd20;
      act[SCALE_LOAD] = at == 5'd28;
      act[REFINE_DONE] = at == REFINE_LAST;
    end
    return act;
  endfunction

  logic [ACTIONS-1:0] act;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act <= '0;
    end else if (blind_next | refine_next) begin
      act <= schedule(refine_next, step_next);
    end else begin
      act <= '0;
    end
  end

  assign blind_done = act[BLIND_DONE];
  assign refine_done = act[REFINE_DONE];

  // Look up W[K]. For K = 1 and 2 the operand is shifted instead, so that W fits 17 bits.
  logic [16:0] weight;
  logic [1:0]  weight_shift;

  always_comb begin
    weight_shift = 2'd0;
    case (codes)
      4'd1: begin
        weight = 17'd65536;
        weight_shift = 2'd2;
      end
      4'd2: begin
        weight = 17'd65536;
        weight_shift = 2'd1;
      end
      4'd3: weight = 17'd87381;
      4'd4: weight = 17'd65536;
      4'd5: weight = 17'd52429;
      4'd6: weight = 17'd43691;
      4'd7: weight = 17'd37449;
      4'd8: weight = 17'd32768;
      4'd9: weight = 17'd29127;
      4'd10: weight = 17'd26214;
      4'd11: weight = 17'd23831;
      4'd12: weight = 17'd21845;
      4'd13: weight = 17'd20165;
      4'd14: weight = 17'd18725;
      4'd15: weight = 17'd17476;
      default: weight = 17'd0;
    endcase
  end

  // Select the multiplier operands
  logic [65:0] product;
  logic [31:0] m2_hold;
  logic [23:0] result;
  logic [18:0] a_next;
  logic [39:0] residual;
  logic        issue;
  logic [47:0] operand_a;
  logic [16:0] operand_b;

  // Force A' to 0 when A16 is 0. A' is below twice A16, so bit 19 of the quotient is never set.
  assign a_next = (a16_in == '0) ? '0 : result[18:0];

  // Take R = S2 - (C A' >> 4) as ~(w >> 4) from w = C A' - 16 (S2 + 1), and as 0 when w >= 0.
  assign residual = product[65] ? ~product[43:4] : '0;

  assign issue = blind_start | act[ISSUE_S4] | act[ISSUE_M2_LOW] | act[ISSUE_M2_HIGH]
               | act[ISSUE_C_LOW] | act[ISSUE_C_HIGH] | act[ISSUE_NUM] | act[ISSUE_RW];

  // Take the high half of m2^2 as (m2 << 16) times m2[31:16].
  assign operand_a = ({48{blind_start}} & ({8'b0, s2} << weight_shift))
                   | ({48{act[ISSUE_S4]}} & ({1'b0, s4} << weight_shift))
                   | ({48{act[ISSUE_M2_LOW]}} & {16'b0, product[54:23]})
                   | ({48{act[ISSUE_M2_HIGH]}} & {m2_hold, 16'b0})
                   | ({48{act[ISSUE_C_LOW]}} & {20'b0, c_sum})
                   | ({48{act[ISSUE_C_HIGH]}} & {3'b000, c_sum, 17'b0})
                   | ({48{act[ISSUE_NUM]}} & {29'b0, a_ref})
                   | ({48{act[ISSUE_RW]}} & ({8'b0, residual} << weight_shift));

  assign operand_b = ({17{blind_start | act[ISSUE_S4] | act[ISSUE_RW]}} & weight)
                   | ({17{act[ISSUE_M2_LOW]}} & {1'b0, product[38:23]})
                   | ({17{act[ISSUE_M2_HIGH]}} & {1'b0, m2_hold[31:16]})
                   | ({17{act[ISSUE_C_LOW]}} & a_next[16:0])
                   | ({17{act[ISSUE_C_HIGH]}} & {15'b0, a_ref[18:17]})
                   | ({17{act[ISSUE_NUM]}} & {9'b0, scale});

  logic [65:0] product_sum;
  logic [65:0] product_carry;

  llr_multiplier u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (issue),
    .a             (operand_a),
    .b             (operand_b),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // Add each product to its addend. m2^2 - m4 2^23 and C A' - 16 (S2 + 1) come from two products each.
  logic [2:0][65:0] final_rows;
  logic [65:0]      final_sum;
  logic [65:0]      final_carry;
  logic [65:0]      product_next;

  assign final_rows[0] = product_sum;
  assign final_rows[1] = product_carry;
  assign final_rows[2] = ({66{act[ADD_M4]}} & ~{4'b0, product[61:23], 23'b0})
                       | ({66{act[ADD_S2]}} & {22'h3fffff, ~s2, 4'b0000})
                       | ({66{act[ADD_PRODUCT]}} & product);

  llr_csa_tree #(
    .ROWS  (3),
    .WIDTH (66)
  ) u_final_tree (
    .rows  (final_rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  llr_adder #(
    .WIDTH (66)
  ) u_final_add (
    .a        (final_sum),
    .b        (final_carry),
    .carry_in (act[ADD_M4]),
    .sum      (product_next)
  );

  logic clk_product;
  logic clk_m2;

  llr_clk_gate u_gate_product (
    .clk       (clk),
    .enable    (act[PRODUCT_LOAD]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product <= product_next;
  end

  llr_clk_gate u_gate_m2 (
    .clk       (clk),
    .enable    (act[M2_LOAD]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_m2)
  );

  always_ff @(posedge clk_m2) begin
    m2_hold <= product[54:23];
  end

  // Multiply D by 105868 for S, and the root by 6242 for A16, the latter placed 2^18 up
  localparam logic [16:0] SIGNAL_FACTOR = 17'd105868;
  localparam logic [16:0] AMPLITUDE_FACTOR = 17'd6242;

  function automatic int ones(input logic [16:0] factor);
    int count;
    count = 0;
    for (int i = 0; i < 17; i++) begin
      count += int'(factor[i]);
    end
    return count;
  endfunction

  function automatic int set_bit(input logic [16:0] factor, input int k);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int i = 0; i < 17; i++) begin
      if (factor[i]) begin
        if (count == k) begin
          position = i;
        end
        count += 1;
      end
    end
    return position;
  endfunction

  localparam int SIGNAL_ROWS = ones(SIGNAL_FACTOR);
  localparam int AMPLITUDE_ROWS = ones(AMPLITUDE_FACTOR);

  logic [39:0]                     difference;
  logic [SIGNAL_ROWS-1:0][55:0]    signal_rows;
  logic [AMPLITUDE_ROWS-1:0][55:0] amplitude_rows;
  logic [55:0]                     signal_sum;
  logic [55:0]                     signal_carry;
  logic [55:0]                     amplitude_sum;
  logic [55:0]                     amplitude_carry;

  // Take D = (m2^2 >> 23) - m4 as it is. A negative D clears the radicand after the tree, off its path.
  assign difference = product[62:23];

  for (genvar k = 0; k < SIGNAL_ROWS; k++) begin : g_signal_row
    assign signal_rows[k] = {16'b0, difference} << set_bit(SIGNAL_FACTOR, k);
  end

  for (genvar k = 0; k < AMPLITUDE_ROWS; k++) begin : g_amplitude_row
    assign amplitude_rows[k] = {32'b0, result} << (set_bit(AMPLITUDE_FACTOR, k) + 18);
  end

  llr_csa_tree #(
    .ROWS  (SIGNAL_ROWS),
    .WIDTH (56)
  ) u_signal_tree (
    .rows  (signal_rows),
    .sum   (signal_sum),
    .carry (signal_carry)
  );

  llr_csa_tree #(
    .ROWS  (AMPLITUDE_ROWS),
    .WIDTH (56)
  ) u_amplitude_tree (
    .rows  (amplitude_rows),
    .sum   (amplitude_sum),
    .carry (amplitude_carry)
  );

  logic [55:0] radicand_sum;
  logic [55:0] radicand_carry;
  logic        clk_radicand;

  llr_clk_gate u_gate_radicand (
    .clk       (clk),
    .enable    (act[SIGNAL_LOAD] | act[AMPLITUDE_LOAD]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_radicand)
  );

  always_ff @(posedge clk_radicand) begin
    if (act[AMPLITUDE_LOAD]) begin
      radicand_sum <= amplitude_sum;
      radicand_carry <= amplitude_carry;
    end else begin
      radicand_sum <= signal_sum & {56{~product[65]}};
      radicand_carry <= signal_carry & {56{~product[65]}};
    end
  end

  // Load V = (D * 105868) >> 16 as V << 8, and floor(root * 6242 / 4) shifted 12 up.
  // The bits below 16 only carry into V.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] radicand_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] radicand;

  llr_adder #(
    .WIDTH (56)
  ) u_radicand_add (
    .a        (radicand_sum),
    .b        (radicand_carry),
    .carry_in (1'b0),
    .sum      (radicand_total)
  );

  assign radicand = {radicand_total[55:20], radicand_total[19:18] & {2{~act[AMPLITUDE_ROOT]}}, radicand_total[17:16], 8'b0};

  assign a16 = result[17:0];

  // Normalize Num = scale A' (below 2^27) and var = max(1, (R W) >> 24) (below 2^31) into [2^30, 2^31).
  // The zeros are counted in one step and shifted out in the next, while the product holds still.
  logic [4:0]  zeros;
  logic [30:0] count_value;

  assign count_value = act[DENOMINATOR_COUNT] ? product[54:24] : {4'b0000, product[26:0]};

  llr_leading_zeros u_leading_zeros (
    .value (count_value),
    .count (zeros)
  );

  logic [4:0]  numerator_count;
  logic [4:0]  variance_count;
  logic [30:0] numerator;
  logic [4:0]  denominator_count;
  logic [30:0] denominator;
  logic        clk_denominator;

  always_ff @(posedge clk) begin
    if (act[NUMERATOR_COUNT]) begin
      numerator_count <= zeros;
    end
    if (act[DENOMINATOR_COUNT]) begin
      variance_count <= zeros;
    end
  end

  assign numerator = {4'b0000, product[26:0]} << numerator_count;

  llr_clk_gate u_gate_denominator (
    .clk       (clk),
    .enable    (act[DENOMINATOR_LOAD]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_denominator)
  );

  // A zero variance counts as 1
  always_ff @(posedge clk_denominator) begin
    if (variance_count == 5'd31) begin
      denominator_count <= 5'd30;
      denominator <= 31'h40000000;
    end else begin
      denominator_count <= variance_count;
      denominator <= product[54:24] << variance_count;
    end
  end

  // Square roots of 12 and then 9 digits give S and A16. Divisions of 10 and then 7 digits give
  // A' = 16 C / E and G from (Num << 12) / var.
  logic [30:0] divisor;
  logic [30:0] dividend_high;
  logic [19:0] dividend_low;

  assign divisor = refine_start ? {15'b0, e_sum} : denominator;
  assign dividend_high = refine_start ? {19'b0, c_sum[27:16]} : {2'b00, numerator[30:2]};
  assign dividend_low = refine_start ? {c_sum[15:0], 4'b0000} : {numerator[1:0], 18'b0};

  llr_root_divider u_root_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .root_load     (act[ROOT_LOAD]),
    .radicand      (radicand),
    .divisor_load  (refine_start | act[DIVISOR_LOAD]),
    .divisor       (divisor),
    .dividend_load (refine_start | act[NUMERATOR_LOAD]),
    .dividend_high (dividend_high),
    .dividend_low  (dividend_low),
    .step          (act[ROOT_STEP] | act[DIVIDE_STEP]),
    .result        (result)
  );

  logic clk_reference;

  llr_clk_gate u_gate_reference (
    .clk       (clk),
    .enable    (act[REFERENCE_LOAD]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_reference)
  );

  always_ff @(posedge clk_reference) begin
    a_ref <= a_next;
  end

  // Form G / 2^e with 2048 <= G < 4096. The shift s = e + 13 is 24 plus the numerator zeros, less the
  // denominator zeros, plus 1 unless the quotient has 13 bits.
  logic        wide;
  logic [11:0] mantissa;
  logic [6:0]  shift_raw;
  logic        clk_scale;

  assign wide = result[12];
  assign mantissa = wide ? result[12:1] : result[11:0];
  assign shift_raw = 7'd24 + {2'b00, numerator_count} - {2'b00, denominator_count} + {6'b0, ~wide};

  llr_clk_gate u_gate_scale (
    .clk       (clk),
    .enable    (act[SCALE_LOAD]),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_scale)
  );

  // Clamp e to -12 to 27, and give Num = 0 a gain of 0 and s = 13
  always_ff @(posedge clk_scale) begin
    if (numerator_count == 5'd31) begin
      gain <= '0;
      shift <= 6'd13;
    end else if (shift_raw[6] || shift_raw == '0) begin
      gain <= 12'd4095;
      shift <= 6'd1;
    end else if (shift_raw > 7'd40) begin
      gain <= '0;
      shift <= 6'd40;
    end else begin
      gain <= mantissa;
      shift <= shift_raw[5:0];
    end
  end

endmodule
