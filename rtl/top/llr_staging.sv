// Staging words of one carrier

module llr_staging #(
  parameter int       LANES = 2,
  parameter bit [7:0] BASE  = 8'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               llr_valid,
  input  logic               llr_last,
  input  logic [30*LANES-1:0] llr_data,

  output logic               pending,
  output logic               pending_select,
  output logic [1:0][239:0]  words,
  output logic [7:0]         pending_addr,
  output logic               pending_last,
  input  logic               taken
);

  localparam int BEATS = 8 / LANES;

  logic [$clog2(BEATS)-1:0] position;
  logic                     fill_select;
  logic                     write_select;
  logic [5:0]               word;
  logic [1:0]               full;
  logic [7:0]               word_addr [2];
  logic [1:0]               last_flag;
  logic                     word_done;

  assign word_done = llr_valid & (position == $bits(position)'(BEATS - 1));

  // Count beats and words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position     <= '0;
      fill_select  <= 1'b0;
      write_select <= 1'b0;
      word         <= '0;
      full         <= '0;
    end else begin
      if (llr_valid) begin
        position <= word_done ? '0 : position + 1'b1;
      end

      if (word_done) begin
        fill_select <= ~fill_select;
        word        <= llr_last ? '0 : word + 1'b1;
      end

      for (int b = 0; b < 2; b++) begin
        if (word_done && fill_select == b[0]) begin
          full[b] <= 1'b1;
        end else if (taken && write_select == b[0]) begin
          full[b] <= 1'b0;
        end
      end

      if (taken) begin
        write_select <= ~write_select;
      end
    end
  end

  // Record each word's bank address and last flag
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (word_done && fill_select == b[0]) begin
        word_addr[b] <= BASE + 8'(word);
        last_flag[b] <= llr_last;
      end
    end
  end

  // Fill one beat's slots through its own clock gate
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < BEATS; p++) begin : g_beat
      logic                   load;
      logic                   gated_clk;
      logic [30*LANES-1:0]    slots;

      assign load = llr_valid & (fill_select == b[0]) & (position == $bits(position)'(p));

      llr_clk_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        slots <= llr_data;
      end

      assign words[b][30*LANES*p +: 30*LANES] = slots;
    end
  end

  assign pending        = full[write_select];
  assign pending_select = write_select;
  assign pending_addr   = word_addr[write_select];
  assign pending_last   = last_flag[write_select];

endmodule
