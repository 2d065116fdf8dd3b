// Shared Booth multiplier to carry-save

module llr_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,
  input  logic        issue,
  input  logic [47:0] a,
  input  logic [16:0] b,
  output logic [65:0] product_sum,
  output logic [65:0] product_carry
);

  // Recode b into nine radix-4 Booth digits
  logic [18:0] b_bits;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;

  assign b_bits = {1'b0, b, 1'b0};

  for (genvar j = 0; j < 9; j++) begin : g_digit
    assign digit_one[j] = b_bits[2*j+1] ^ b_bits[2*j];
    assign digit_two[j] = (b_bits[2*j+2] & ~b_bits[2*j+1] & ~b_bits[2*j]) | (~b_bits[2*j+2] & b_bits[2*j+1] & b_bits[2*j]);
    assign digit_negative[j] = b_bits[2*j+2] & ~(b_bits[2*j+1] & b_bits[2*j]);
  end

  // Register the operands
  logic        issued;
  logic        clk_operand;
  logic        clk_product;
  logic [47:0] operand;
  logic [8:0]  one;
  logic [8:0]  two;
  logic [8:0]  negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  llr_clk_gate u_gate_operand (
    .clk       (clk),
    .enable    (issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_operand)
  );

  llr_clk_gate u_gate_product (
    .clk       (clk),
    .enable    (issued),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_operand) begin
    operand <= a;
    one <= digit_one;
    two <= digit_two;
    negative <= digit_negative;
  end

  // Form the partial products modulo 2^66. The +1 of a negated row goes into the free low bits of the next row.
  logic [8:0][65:0] rows;

  for (genvar j = 0; j < 9; j++) begin : g_row
    logic [48:0] magnitude;
    logic [65:0] extended;

    assign magnitude = ({49{one[j]}} & {1'b0, operand}) | ({49{two[j]}} & {operand, 1'b0});
    assign extended = {{17{negative[j]}}, magnitude ^ {49{negative[j]}}};

    if (j == 0) begin : g_first
      assign rows[j] = extended;
    end else begin : g_next
      assign rows[j] = (extended << (2 * j)) | (66'(negative[j-1]) << (2 * j - 2));
    end
  end

  logic [65:0] tree_sum;
  logic [65:0] tree_carry;

  llr_csa_tree #(
    .ROWS  (9),
    .WIDTH (66)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk_product) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

endmodule
