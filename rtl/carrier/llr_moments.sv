// Window moment sums

module llr_moments (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en = 1'b0,
  input  logic             sample_valid,
  input  logic             sample_half,
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,
  input  logic             clear_valid,
  input  logic             clear_half,
  output logic [1:0][39:0] s2_sum,
  output logic [1:0][46:0] s4_sum
);

  // Pipe valids, halves and clears. A clear travels with the samples, so it acts in the order it came.
  logic [5:1]      valid;
  logic [5:1]      half;
  logic [5:1][1:0] clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      clear <= '0;
    end else begin
      valid <= {valid[4:1], sample_valid};
      clear <= {clear[4:1], clear_valid & clear_half, clear_valid & ~clear_half};
    end
  end

  always_ff @(posedge clk) begin
    half <= {half[4:1], sample_half};
  end

  // Gate the pipeline stages
  logic [5:1] clk_stage;

  llr_clk_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (sample_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_stage[1])
  );

  for (genvar s = 2; s <= 5; s++) begin : g_gate
    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_stage[s])
    );
  end

  // Stage 1: take magnitudes
  logic [15:0] s1_magnitude_i;
  logic [15:0] s1_magnitude_q;

  always_ff @(posedge clk_stage[1]) begin
    s1_magnitude_i <= sample_i[15] ? -sample_i : sample_i;
    s1_magnitude_q <= sample_q[15] ? -sample_q : sample_q;
  end

  // Stage 2: reduce both squares to three rows
  logic [8:0][31:0] square_i_rows;
  logic [8:0][31:0] square_q_rows;
  logic [31:0]      square_i_sum;
  logic [31:0]      square_i_carry;
  logic [31:0]      square_q_sum;
  logic [31:0]      square_q_carry;

  llr_square_rows #(
    .WIDTH (16)
  ) u_square_i_rows (
    .value (s1_magnitude_i),
    .rows  (square_i_rows)
  );

  llr_square_rows #(
    .WIDTH (16)
  ) u_square_q_rows (
    .value (s1_magnitude_q),
    .rows  (square_q_rows)
  );

  llr_csa_tree #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_square_i_tree (
    .rows  (square_i_rows),
    .sum   (square_i_sum),
    .carry (square_i_carry)
  );

  llr_csa_tree #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_square_q_tree (
    .rows  (square_q_rows),
    .sum   (square_q_sum),
    .carry (square_q_carry)
  );

  logic [31:0]      merged_sum;
  logic [31:0]      merged_carry;

  llr_csa_tree #(
    .ROWS  (3),
    .WIDTH (32)
  ) u_merge_tree (
    .rows  ({square_q_sum, square_i_carry, square_i_sum}),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  logic [2:0][31:0] s2_rows;

  always_ff @(posedge clk_stage[2]) begin
    s2_rows <= {square_q_carry, merged_carry, merged_sum};
  end

  // Stage 3: add up p = I^2 + Q^2, at most 2^31
  logic [31:0] p_sum;
  logic [31:0] p_carry;
  logic [31:0] p;

  llr_csa_tree #(
    .ROWS  (3),
    .WIDTH (32)
  ) u_p_tree (
    .rows  (s2_rows),
    .sum   (p_sum),
    .carry (p_carry)
  );

  llr_adder #(
    .WIDTH  (32),
    .SPARSE (1'b1)
  ) u_p_add (
    .a        (p_sum),
    .b        (p_carry),
    .carry_in (1'b0),
    .sum      (p)
  );

  logic [31:0] s3_p;

  always_ff @(posedge clk_stage[3]) begin
    s3_p <= p;
  end

  // Stage 4: add p to its half, and round p to r = (p + 2^11) >> 12
  logic [39:0] s2_next;
  logic [19:0] rounded;

  llr_adder #(
    .WIDTH  (40),
    .SPARSE (1'b1)
  ) u_s2_add (
    .a        (s2_sum[half[3]]),
    .b        ({8'b0, s3_p}),
    .carry_in (1'b0),
    .sum      (s2_next)
  );

  assign rounded = s3_p[31:12] + {19'b0, s3_p[11]};

  // Load a half on its sample or its clear. Reset opens every gate and clears both sums.
  logic [1:0] s2_clk;

  for (genvar h = 0; h < 2; h++) begin : g_s2
    logic load;
    logic add;

    assign add = valid[3] & (half[3] == 1'(h)) & rst_n;
    assign load = add | clear[3][h];

    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (s2_clk[h])
    );

    logic [39:0] total;

    always_ff @(posedge s2_clk[h]) begin
      total <= add ? s2_next : '0;
    end

    assign s2_sum[h] = total;
  end

  logic [19:0] s4_r;

  always_ff @(posedge clk_stage[4]) begin
    s4_r <= rounded;
  end

  // Stage 5: reduce r^2 to two rows, modulo 2^39 because r^2 is at most 2^38
  logic [10:0][38:0] r_square_rows;
  logic [38:0]       r_square_sum;
  logic [38:0]       r_square_carry;

  llr_square_rows #(
    .WIDTH     (20),
    .OUT_WIDTH (39)
  ) u_r_square_rows (
    .value (s4_r),
    .rows  (r_square_rows)
  );

  llr_csa_tree #(
    .ROWS  (11),
    .WIDTH (39)
  ) u_r_square_tree (
    .rows  (r_square_rows),
    .sum   (r_square_sum),
    .carry (r_square_carry)
  );

  logic [38:0] s5_r_square_sum;
  logic [38:0] s5_r_square_carry;

  always_ff @(posedge clk_stage[5]) begin
    s5_r_square_sum <= r_square_sum;
    s5_r_square_carry <= r_square_carry;
  end

  // Stage 6: add r^2 to its half
  logic [2:0][46:0] s4_rows;
  logic [46:0]      s4_row_sum;
  logic [46:0]      s4_row_carry;
  logic [46:0]      s4_next;

  assign s4_rows[0] = s4_sum[half[5]];
  assign s4_rows[1] = {8'b0, s5_r_square_sum};
  assign s4_rows[2] = {8'b0, s5_r_square_carry};

  llr_csa_tree #(
    .ROWS  (3),
    .WIDTH (47)
  ) u_s4_tree (
    .rows  (s4_rows),
    .sum   (s4_row_sum),
    .carry (s4_row_carry)
  );

  llr_adder #(
    .WIDTH  (47),
    .SPARSE (1'b1)
  ) u_s4_add (
    .a        (s4_row_sum),
    .b        (s4_row_carry),
    .carry_in (1'b0),
    .sum      (s4_next)
  );

  logic [1:0] s4_clk;

  for (genvar h = 0; h < 2; h++) begin : g_s4
    logic load;
    logic add;

    assign add = valid[5] & (half[5] == 1'(h)) & rst_n;
    assign load = add | clear[5][h];

    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (s4_clk[h])
    );

    logic [46:0] total;

    always_ff @(posedge s4_clk[h]) begin
      total <= add ? s4_next : '0;
    end

    assign s4_sum[h] = total;
  end

endmodule
