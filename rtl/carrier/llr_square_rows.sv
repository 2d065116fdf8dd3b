// Folded partial products of a square

module llr_square_rows #(
  parameter int WIDTH = 16,
  parameter int OUT_WIDTH = 2 * WIDTH
) (
  input  logic [WIDTH-1:0]                value,
  output logic [WIDTH/2:0][OUT_WIDTH-1:0] rows
);

  localparam int HALF = WIDTH / 2;

  // Row k holds value[k] times (2^2k + the bits above k at weight 2^(k+j+1))
  function automatic logic [2*WIDTH-1:0] fold_row(input logic [WIDTH-1:0] operand, input int k);
    logic [2*WIDTH-1:0] upper;
    logic [2*WIDTH-1:0] row;
    upper = {{WIDTH{1'b0}}, operand} >> (k + 1);
    row = (upper << (2 * k + 2)) | ({{(2*WIDTH-1){1'b0}}, 1'b1} << (2 * k));
    return operand[k] ? row : '0;
  endfunction

  // Pair row k with row k + HALF, which never overlap for k > 0; keep OUT_WIDTH bits
  logic [WIDTH/2:0][2*WIDTH-1:0] full_rows;

  assign full_rows[0] = fold_row(value, 0);
  assign full_rows[HALF] = fold_row(value, HALF);
  for (genvar k = 1; k < HALF; k++) begin : g_pair
    assign full_rows[k] = fold_row(value, k) | fold_row(value, k + HALF);
  end

  for (genvar k = 0; k <= HALF; k++) begin : g_out
    assign rows[k] = full_rows[k][OUT_WIDTH-1:0];
  end

endmodule
