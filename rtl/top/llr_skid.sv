// Skid buffer

module llr_skid #(
  parameter int WIDTH    = 8,
  parameter int MARK_BIT = -1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  input  logic             mark
);

  // Keep one read select per 16 bits so that the output mux needs no buffer tree.
  localparam int COPIES = (WIDTH + 15) / 16;

  // A negative MARK_BIT leaves mark unused
  localparam int MARK_INDEX = (MARK_BIT >= 0) ? MARK_BIT : 0;

  logic             take;
  logic             give;
  logic [1:0]       filled;
  logic [1:0]       filled_next;
  logic             write_select;
  logic [COPIES-1:0] read_select;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;

  assign filled_next[0] = (filled[0] & ~(give & ~read_select[0])) | (take & ~write_select);
  assign filled_next[1] = (filled[1] & ~(give & read_select[0])) | (take & write_select);

  // Track the two entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled       <= '0;
      write_select <= 1'b0;
      read_select  <= '0;
      in_ready     <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      filled       <= filled_next;
      write_select <= write_select ^ take;
      read_select  <= read_select ^ {COPIES{give}};
      in_ready     <= ~&filled_next;
      out_valid    <= |filled_next;
    end
  end

  // Let a free entry follow the input, so the handshakes drive no data enables.
  always_ff @(posedge clk) begin
    if (!filled[0]) begin
      entry0 <= in_data;
    end
    if (!filled[1]) begin
      entry1 <= in_data;
    end

    // Set the marked bit of both entries, held or free
    if (MARK_BIT >= 0 && mark) begin
      entry0[MARK_INDEX] <= 1'b1;
      entry1[MARK_INDEX] <= 1'b1;
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_out
    assign out_data[b] = read_select[b / 16] ? entry1[b] : entry0[b];
  end

endmodule
