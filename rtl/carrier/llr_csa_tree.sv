// Carry-save adder tree

module llr_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = ROWS - GROUPS;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Compress each group of three rows to two
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // Pass the leftover rows down
    for (genvar k = 3 * GROUPS; k < ROWS; k++) begin : g_leftover
      assign next_rows[k-GROUPS] = rows[k];
    end

    llr_csa_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
