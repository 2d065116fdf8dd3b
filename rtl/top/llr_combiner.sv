// HARQ combiner

module llr_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_header,
  input  logic         head_last,
  input  logic [11:0]  head_user,
  input  logic [239:0] head_data,
  output logic         pop,

  input  logic         harq_in_tvalid,
  output logic         harq_in_tready,
  input  logic [239:0] harq_in_tdata,
  input  logic         harq_in_tlast,
  input  logic [10:0]  harq_in_tuser,

  output logic         harq_out_tvalid,
  input  logic         harq_out_tready,
  output logic [239:0] harq_out_tdata,
  output logic         harq_out_tlast,
  output logic [12:0]  harq_out_tuser
);

  // A stored stream that ends without tlast is ended after this many cycles.
  localparam int WAIT_LIMIT = 4096;

  logic         stored_valid;
  logic         stored_ready;
  logic [239:0] stored_data;
  logic [10:0]  stored_user;
  logic         stored_last;
  logic         stored_error;

  logic         retx_word;
  logic         match;
  logic         sum_free;
  logic         combine;
  logic         discard;
  logic         use_stored;
  logic [239:0] saturated;

  logic         missing;
  logic         missing_next;
  logic         ended_early;
  logic         waiting;
  logic         timed_out;
  logic [11:0]  wait_count;

  logic         sum_valid;
  logic         sum_last;
  logic [12:0]  sum_user;
  logic [239:0] sum_data;
  logic         out_ready;
  logic         sum_gated_clk;

  // Register the stored beats
  // Once a window's stream has ended, both entries read as in error, so a word
  // that leaves without its stored beat passes the sum mux unchanged.
  llr_skid #(
    .WIDTH    (252),
    .MARK_BIT (250)
  ) u_stored (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (harq_in_tvalid),
    .in_ready  (harq_in_tready),
    .in_data   ({harq_in_tlast, harq_in_tuser, harq_in_tdata}),
    .out_valid (stored_valid),
    .out_ready (stored_ready),
    .out_data  ({stored_last, stored_user, stored_data}),
    .mark      (missing_next)
  );

  assign stored_error = stored_user[10];

  // Match the stored beat against the retransmission word at the head
  assign retx_word    = head_valid & ~head_header & head_user[2];
  assign match        = stored_user[9:0] == {head_user[11:4], head_user[1:0]};
  assign sum_free     = ~sum_valid | out_ready;
  assign combine      = retx_word & stored_valid & match;
  assign discard      = retx_word & stored_valid & ~match;
  assign pop          = sum_free & (head_valid & ~retx_word | combine | retx_word & missing);
  assign stored_ready = sum_free & combine | discard;

  // End the stream at an early tlast, or after a wait in which harq_out is
  // empty and no stored beat is held. Every stored beat taken, of any window,
  // restarts the wait.
  assign ended_early  = sum_free & combine & stored_last & ~head_last;
  assign waiting      = retx_word & ~missing & ~stored_valid & ~sum_valid & ~harq_out_tvalid;
  assign timed_out    = waiting & (wait_count == 12'(WAIT_LIMIT - 1));
  assign missing_next = missing & ~(pop & head_last) | ended_early | timed_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing    <= 1'b0;
      wait_count <= '0;
    end else begin
      missing    <= missing_next;
      wait_count <= waiting ? wait_count + 12'd1 : 12'd0;
    end
  end

  // Add each stored soft bit and saturate to -15..15
  for (genvar k = 0; k < 48; k++) begin : g_llr
    logic signed [5:0] sum;

    assign sum = $signed({head_data[5*k+4], head_data[5*k +: 5]}) +
                 $signed({stored_data[5*k+4], stored_data[5*k +: 5]});

    assign saturated[5*k +: 5] = (sum > 6'sd15) ? 5'sd15 : (sum < -6'sd15) ? -5'sd15 : sum[4:0];
  end

  // Count a stored beat with its error bit as zeros, so the word passes as it is.
  assign use_stored = ~head_header & head_user[2] & ~stored_error;

  // Register the sum through a clock gate
  llr_clk_gate u_sum_gate (
    .clk       (clk),
    .enable    (pop),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_gated_clk)
  );

  always_ff @(posedge sum_gated_clk) begin
    sum_data <= use_stored ? saturated : head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (sum_free) begin
      sum_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
      sum_user <= '0;
    end else if (pop) begin
      sum_last <= head_last;
      sum_user <= {head_user[11:4], head_user[3] | (retx_word & stored_error), head_user[2:0], head_header};
    end
  end

  // Drive the east port straight from registers
  llr_port_slice #(
    .WIDTH (254)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .in_ready  (out_ready),
    .in_data   ({sum_data, sum_user, sum_last}),
    .out_valid (harq_out_tvalid),
    .out_ready (harq_out_tready),
    .out_data  ({harq_out_tdata, harq_out_tuser, harq_out_tlast})
  );

endmodule
