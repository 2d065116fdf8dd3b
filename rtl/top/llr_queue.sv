// Read queue

module llr_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // Keep one read pointer per 32 bits, so the head select on the combine path needs no buffer tree.
  localparam int COPIES = (WIDTH + 31) / 32;

  logic [DEPTH-1:0]             write_pointer;
  logic [COPIES-1:0][DEPTH-1:0] read_pointer;
  logic [COPIES-1:0][DEPTH-1:0] read_rotated;
  logic [DEPTH-1:0]             occupied;
  logic [DEPTH-1:0][WIDTH-1:0]  masked;

  // Rotate one-hot pointers, so the head is a single AND-OR level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= {COPIES{DEPTH'(1)}};
      occupied      <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end

      if (pop) begin
        read_pointer <= read_rotated;
      end

      occupied <= (occupied & ~(read_pointer[0] & {DEPTH{pop}})) | (write_pointer & {DEPTH{push}});
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign read_rotated[copy] = {read_pointer[copy][DEPTH-2:0], read_pointer[copy][DEPTH-1]};
  end

  // Write each entry through its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (push & write_pointer[e]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      assign masked[e][b] = stored[b] & read_pointer[b / 32][e];
    end
  end

  assign head_valid = |(occupied & read_pointer[0]);

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | masked[e];
    end
  end

endmodule
