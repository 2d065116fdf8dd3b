// Window buffer bank control

module llr_bank_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      request,
  output logic [3:0]      grant,

  input  logic [3:0]      first_valid,
  input  logic [3:0][3:0] first_codes,
  input  logic [3:0]      first_retx,
  input  logic [3:0]      first_error,
  input  logic [3:0][3:0] first_window,
  input  logic [3:0][3:0] first_tti,

  input  logic            write_valid,
  input  logic [7:0]      write_addr,
  input  logic            write_last,
  input  logic [1:0]      write_carrier,

  input  logic            drain_busy,
  output logic            drain_start,
  output logic [3:0]      drain_mask,
  output logic [3:0][3:0] read_codes,
  output logic [3:0]      read_retx,
  output logic [3:0]      read_error,
  output logic [3:0][3:0] read_window,
  output logic [3:0][3:0] read_tti,

  input  logic            read_valid,
  input  logic            read_bank,
  input  logic [7:0]      read_addr,
  output logic            write_bank,
  output logic [1:0]      bank_ce,
  output logic [1:0]      bank_we,
  output logic [1:0][7:0] bank_addr
);

  logic [3:0]      used;
  logic [3:0]      complete;
  logic [3:0][3:0] write_codes;
  logic [3:0]      write_retx;
  logic [3:0]      write_error;
  logic [3:0][3:0] write_window;
  logic [3:0][3:0] write_tti;
  logic            swap;
  logic [3:0]      offer;

  // Swap once the read bank has drained and no pass is under way
  assign swap        = ~drain_busy & ~|(used & ~complete) & |complete;
  assign drain_start = swap;
  assign drain_mask  = complete;

  // Grant a free slot of the write bank, never in the cycle of a swap
  assign offer = request & ~used & {4{~swap}};

  // Track the write bank slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      used       <= '0;
      complete   <= '0;
      grant      <= '0;
    end else begin
      grant <= offer;

      if (swap) begin
        write_bank <= ~write_bank;
        used       <= '0;
        complete   <= '0;
      end else begin
        used <= used | offer;
        if (write_valid && write_last) begin
          complete[write_carrier] <= 1'b1;
        end
      end
    end
  end

  // Take each window's fields from its first beat
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (first_valid[c]) begin
        write_codes[c]  <= first_codes[c];
        write_retx[c]   <= first_retx[c];
        write_error[c]  <= first_error[c];
        write_window[c] <= first_window[c];
        write_tti[c]    <= first_tti[c];
      end
    end
  end

  // Hand the fields to the drain at the swap
  always_ff @(posedge clk) begin
    if (swap) begin
      read_codes  <= write_codes;
      read_retx   <= write_retx;
      read_error  <= write_error;
      read_window <= write_window;
      read_tti    <= write_tti;
    end
  end

  // Share each bank between the packer and the drain
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit    = write_valid & (write_bank == b[0]);
    assign read_hit     = read_valid & (read_bank == b[0]);
    assign bank_ce[b]   = write_hit | read_hit;
    assign bank_we[b]   = write_hit;
    assign bank_addr[b] = write_hit ? write_addr : read_addr;
  end

endmodule
