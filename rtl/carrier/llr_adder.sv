// Parallel-prefix adder

module llr_adder #(
  parameter int WIDTH = 32,
  parameter bit SPARSE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone, or with SPARSE Han-Carlson: prefixes on the odd bits only and one more level
  // for the even bits, which halves the prefix cells.
  localparam int LEVELS = $clog2(WIDTH - 1);

  logic [LEVELS-1:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]             half_sum;
  logic [WIDTH-2:0]             carry;

  // Fold the carry-in into the generate of bit 0
  assign half_sum = a ^ b;
  assign generate_bits[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign propagate_bits[0] = half_sum;

  // Combine spans of 2^level bits
  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN && (!SPARSE || i % 2 == 1)) begin : g_combine
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // Take the carry into each bit from the last span. The sparse form then fills in the even bits,
  // which have passed through unchanged, from the odd bit below.
  localparam int LAST = 1 << (LEVELS - 1);

  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_carry
    if (SPARSE && i % 2 == 0 && i > 0) begin : g_fill
      assign carry[i] = generate_bits[LEVELS-1][i] | (propagate_bits[LEVELS-1][i] & carry[i-1]);
    end else if (i >= LAST) begin : g_combine
      assign carry[i] = generate_bits[LEVELS-1][i] | (propagate_bits[LEVELS-1][i] & generate_bits[LEVELS-1][i-LAST]);
    end else begin : g_pass
      assign carry[i] = generate_bits[LEVELS-1][i];
    end
  end

  assign sum = half_sum ^ {carry, carry_in};

endmodule
