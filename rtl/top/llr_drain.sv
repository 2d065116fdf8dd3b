// Read prefetch and queue

module llr_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic [3:0]      start_mask,
  input  logic [3:0][3:0] window_codes,
  input  logic [3:0]      window_retx,
  input  logic [3:0]      window_error,
  input  logic [3:0][3:0] window_number,
  input  logic [3:0][3:0] window_tti,
  input  logic            write_bank,
  output logic            busy,

  output logic            read_valid,
  output logic            read_bank,
  output logic [7:0]      read_addr,
  input  logic [239:0]    bank0_rdata,
  input  logic [239:0]    bank1_rdata,

  output logic            head_valid,
  output logic            head_header,
  output logic            head_last,
  output logic [11:0]     head_user,
  output logic [239:0]    head_data,
  input  logic            pop
);

  // Six credits cover issue, macro, two read registers, the queue write and the
  // registered credit return, so the queue streams one word per cycle.
  localparam int CREDITS = 6;

  logic           active;
  logic [3:0]     mask;
  logic           header_done;
  logic [5:0]     word;
  logic [2:0]     credits;
  logic [1:0]     carrier;
  logic [5:0]     last_word;
  logic           final_word;
  logic           issue;

  logic           request_valid;
  logic           request_header;
  logic           request_last;
  logic [3:0]     request_codes;
  logic [11:0]    request_user;

  logic           macro_valid;
  logic           macro_header;
  logic           macro_last;
  logic           macro_bank;
  logic [3:0]     macro_codes;
  logic [11:0]    macro_user;

  logic           select_bank0;
  logic           select_bank1;
  logic [239:0]   edge_next;
  logic           edge_valid;
  logic           edge_header;
  logic           edge_last;
  logic [11:0]    edge_user;
  logic [239:0]   edge_data;

  logic           east_valid;
  logic           east_header;
  logic           east_last;
  logic [11:0]    east_user;
  logic [239:0]   east_data;

  // Find the lowest carrier still to drain
  always_comb begin
    carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (mask[c]) begin
        carrier = 2'(c);
      end
    end
  end

  assign final_word = header_done & (word == last_word);
  assign issue      = active & (credits != 3'd0);
  assign busy       = active;

  // Step through header and words of each window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      mask        <= '0;
      header_done <= 1'b0;
      word        <= '0;
      last_word   <= '0;
      credits     <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(issue) + 3'(pop);

      if (start) begin
        active      <= 1'b1;
        mask        <= start_mask;
        header_done <= 1'b0;
        word        <= '0;
      end else if (issue) begin
        if (!header_done) begin
          header_done <= 1'b1;
          last_word   <= {window_codes[carrier] - 4'd1, 2'b11};
        end else if (final_word) begin
          mask[carrier] <= 1'b0;
          header_done   <= 1'b0;
          word          <= '0;
          active        <= (mask & ~(4'b0001 << carrier)) != 4'b0000;
        end else begin
          word <= word + 6'd1;
        end
      end
    end
  end

  // Register the request, address 60c plus the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    request_header <= ~header_done;
    request_last   <= final_word;
    request_codes  <= window_codes[carrier];
    request_user   <= {window_tti[carrier], window_number[carrier], window_error[carrier],
                       window_retx[carrier], carrier};
    read_bank      <= ~write_bank;
    read_addr      <= 8'd60 * 8'(carrier) + 8'(word);
  end

  assign read_valid = request_valid & ~request_header;

  // Follow the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_header <= request_header;
    macro_last   <= request_last;
    macro_bank   <= read_bank;
    macro_codes  <= request_codes;
    macro_user   <= request_user;
  end

  // Select the bank at the macro edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= macro_valid;
    end
  end

  assign select_bank0 = ~macro_header & ~macro_bank;
  assign select_bank1 = ~macro_header & macro_bank;
  assign edge_next    = (bank0_rdata & {240{select_bank0}}) | (bank1_rdata & {240{select_bank1}}) |
                        {236'd0, macro_codes & {4{macro_header}}};

  always_ff @(posedge clk) begin
    edge_header <= macro_header;
    edge_last   <= macro_last;
    edge_user   <= macro_user;
    edge_data   <= edge_next;
  end

  // Carry the word to the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_header <= edge_header;
    east_last   <= edge_last;
    east_user   <= edge_user;
    east_data   <= edge_data;
  end

  // Queue ahead of the combiner
  llr_queue #(
    .WIDTH (254),
    .DEPTH (CREDITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (east_valid),
    .push_data  ({east_header, east_last, east_user, east_data}),
    .head_valid (head_valid),
    .head_data  ({head_header, head_last, head_user, head_data}),
    .pop        (pop)
  );

endmodule
