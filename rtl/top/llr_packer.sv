// LLR packer

module llr_packer #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [3:0]               llr_valid,
  input  logic [3:0]               llr_last,
  input  logic [3:0][30*LANES-1:0] llr_data,

  output logic                     write_valid,
  output logic [7:0]               write_addr,
  output logic [239:0]             write_data,
  output logic                     write_last,
  output logic [1:0]               write_carrier
);

  logic [3:0]         pending;
  logic [3:0]         pending_select;
  logic [7:0][239:0]  words;
  logic [3:0][7:0]    pending_addr;
  logic [3:0]         pending_last;
  logic [3:0]         taken;
  logic [1:0]         turn;
  logic [1:0]         pick;
  logic               any;

  logic               select_valid;
  logic [7:0]         select;
  logic [7:0]         select_addr;
  logic               select_last;
  logic [1:0]         select_carrier;
  logic [7:0][239:0]  masked;

  // Stage each carrier's beats
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    llr_staging #(
      .LANES (LANES),
      .BASE  (8'(60 * c))
    ) u_staging (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .llr_valid      (llr_valid[c]),
      .llr_last       (llr_last[c]),
      .llr_data       (llr_data[c]),
      .pending        (pending[c]),
      .pending_select (pending_select[c]),
      .words          (words[2*c +: 2]),
      .pending_addr   (pending_addr[c]),
      .pending_last   (pending_last[c]),
      .taken          (taken[c])
    );
  end

  // Pick the next carrier after the last one written
  always_comb begin
    pick = turn;
    any  = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (pending[2'(turn + step)]) begin
        pick = 2'(turn + step);
        any  = 1'b1;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_taken
    assign taken[c] = any & (pick == 2'(c));
  end

  // Register the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= '0;
      select_valid <= 1'b0;
      select       <= '0;
    end else begin
      if (any) begin
        turn <= pick;
      end
      select_valid <= any;
      for (int c = 0; c < 4; c++) begin
        select[2 * c]     <= taken[c] & ~pending_select[c];
        select[2 * c + 1] <= taken[c] & pending_select[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_addr    <= pending_addr[pick];
    select_last    <= pending_last[pick];
    select_carrier <= pick;
  end

  // Take the picked word in the next cycle. The staging word is freed at the pick,
  // but its refill can land no earlier than the edge that samples it here.
  for (genvar w = 0; w < 8; w++) begin : g_mask
    assign masked[w] = words[w] & {240{select[w]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data    <= masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5] | masked[6] | masked[7];
    write_addr    <= select_addr;
    write_last    <= select_last;
    write_carrier <= select_carrier;
  end

endmodule
