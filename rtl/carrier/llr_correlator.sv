// Decision-directed correlation sums

module llr_correlator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en = 1'b0,
  input  logic                   clear,
  input  logic                   term_valid,
  input  logic [LANES-1:0][18:0] term_c,
  input  logic [LANES-1:0][6:0]  term_e,
  output logic [27:0]            c_sum,
  output logic [15:0]            e_sum
);

  // Load on a clear or a term. Reset opens the gate and clears both sums.
  logic add;
  logic load;
  logic clk_sum;

  assign add = term_valid & rst_n;
  assign load = clear | add;

  llr_clk_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  // Add every lane's terms to the running sums, restarting from zero on a clear
  logic [LANES:0][27:0] c_rows;
  logic [LANES:0][15:0] e_rows;
  logic [27:0]          c_row_sum;
  logic [27:0]          c_row_carry;
  logic [15:0]          e_row_sum;
  logic [15:0]          e_row_carry;
  logic [27:0]          c_next;
  logic [15:0]          e_next;

  assign c_rows[LANES] = (clear | ~rst_n) ? '0 : c_sum;
  assign e_rows[LANES] = (clear | ~rst_n) ? '0 : e_sum;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign c_rows[k] = add ? {9'b0, term_c[k]} : '0;
    assign e_rows[k] = add ? {9'b0, term_e[k]} : '0;
  end

  llr_csa_tree #(
    .ROWS  (LANES + 1),
    .WIDTH (28)
  ) u_c_tree (
    .rows  (c_rows),
    .sum   (c_row_sum),
    .carry (c_row_carry)
  );

  llr_csa_tree #(
    .ROWS  (LANES + 1),
    .WIDTH (16)
  ) u_e_tree (
    .rows  (e_rows),
    .sum   (e_row_sum),
    .carry (e_row_carry)
  );

  llr_adder #(
    .WIDTH  (28),
    .SPARSE (1'b1)
  ) u_c_add (
    .a        (c_row_sum),
    .b        (c_row_carry),
    .carry_in (1'b0),
    .sum      (c_next)
  );

  llr_adder #(
    .WIDTH  (16),
    .SPARSE (1'b1)
  ) u_e_add (
    .a        (e_row_sum),
    .b        (e_row_carry),
    .carry_in (1'b0),
    .sum      (e_next)
  );

  always_ff @(posedge clk_sum) begin
    c_sum <= c_next;
    e_sum <= e_next;
  end

endmodule
