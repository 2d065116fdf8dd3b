// Carrier partition

module llr_carrier #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,

  input  logic                sym_valid,
  input  logic                sym_first,
  input  logic [3:0]          sym_code,
  input  logic [15:0]         sym_i,
  input  logic [15:0]         sym_q,
  input  logic                cfg_valid,
  input  logic [3:0]          cfg_codes,
  input  logic                cfg_retx,
  input  logic [7:0]          cfg_scale,
  input  logic [3:0]          cfg_clip,
  output logic                sym_ready,

  input  logic                cfg_grant,
  output logic                llr_request,
  output logic                llr_valid,
  output logic                llr_first,
  output logic                llr_last,
  output logic [30*LANES-1:0] llr_data,
  output logic [3:0]          llr_codes,
  output logic                llr_retx,
  output logic                llr_error,
  output logic [3:0]          llr_window,
  output logic [3:0]          llr_tti
);

  // Register the reset once; scan modes take the pin directly.
  logic reset_pipe;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pipe <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_pipe;

  // Chains are stitched by the scan insertion step.
  assign scan_out = 4'b0000;

  // Register the input ports
  logic        sym_valid_q;
  logic        sym_first_q;
  logic [3:0]  sym_code_q;
  logic [15:0] sym_i_q;
  logic [15:0] sym_q_q;
  logic        cfg_valid_q;
  logic [3:0]  cfg_codes_q;
  logic        cfg_retx_q;
  logic [7:0]  cfg_scale_q;
  logic [3:0]  cfg_clip_q;
  logic        cfg_grant_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_grant_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
      cfg_valid_q <= cfg_valid;
      cfg_grant_q <= cfg_grant;
    end
  end

  always_ff @(posedge clk) begin
    sym_first_q <= sym_first;
    sym_code_q <= sym_code;
    sym_i_q <= sym_i;
    sym_q_q <= sym_q;
    cfg_codes_q <= cfg_codes;
    cfg_retx_q <= cfg_retx;
    cfg_scale_q <= cfg_scale;
    cfg_clip_q <= cfg_clip;
  end

  // Queue symbols and configuration beats in order
  localparam int ENTRY_BITS = 38;

  logic [ENTRY_BITS-1:0] push_data;
  logic [ENTRY_BITS-1:0] head_data;
  logic                  head_valid;
  logic                  pop;

  // A configuration beat rides in the I and Q fields of its entry.
  assign push_data[15:0] = cfg_valid_q ? {sym_i_q[15:5], cfg_retx_q, cfg_codes_q} : sym_i_q;
  assign push_data[31:16] = cfg_valid_q ? {sym_q_q[15:12], cfg_clip_q, cfg_scale_q} : sym_q_q;
  assign push_data[35:32] = sym_code_q;
  assign push_data[36] = sym_first_q;
  assign push_data[37] = cfg_valid_q;

  llr_sym_queue #(
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (sym_valid_q || cfg_valid_q),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .ready      (sym_ready)
  );

  // Write side
  logic        close_valid;
  logic        close_half;
  logic [3:0]  close_codes;
  logic        close_retx;
  logic [7:0]  close_scale;
  logic [3:0]  close_clip;
  logic        close_error;
  logic [3:0]  close_window;
  logic [3:0]  close_tti;
  logic        free_valid;
  logic        free_half;
  logic [1:0]  write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        sample_valid;
  logic        sample_half;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        clear_valid;
  logic        clear_half;

  llr_write_side u_write (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_config   (head_data[37]),
    .head_first    (head_data[36]),
    .head_code     (head_data[35:32]),
    .head_i        (head_data[15:0]),
    .head_q        (head_data[31:16]),
    .pop           (pop),
    .close_valid   (close_valid),
    .close_half    (close_half),
    .close_codes   (close_codes),
    .close_retx    (close_retx),
    .close_scale   (close_scale),
    .close_clip    (close_clip),
    .close_error   (close_error),
    .close_window  (close_window),
    .close_tti     (close_tti),
    .free_valid    (free_valid),
    .free_half     (free_half),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .sample_valid  (sample_valid),
    .sample_half   (sample_half),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .clear_valid   (clear_valid),
    .clear_half    (clear_half)
  );

  // Window memory halves
  logic [1:0]       read_enable;
  logic [7:0]       read_address;
  logic [1:0][63:0] macro_data;
  logic [1:0][63:0] read_word;
  logic [1:0]       read_capture;

  llr_sram_256x64 u_half0 (
    .clk   (clk),
    .ce    (write_enable[0] || read_enable[0]),
    .we    (write_enable[0]),
    .addr  (write_enable[0] ? write_address : read_address),
    .wdata (write_data),
    .rdata (macro_data[0])
  );

  llr_sram_256x64 u_half1 (
    .clk   (clk),
    .ce    (write_enable[1] || read_enable[1]),
    .we    (write_enable[1]),
    .addr  (write_enable[1] ? write_address : read_address),
    .wdata (write_data),
    .rdata (macro_data[1])
  );

  // Capture read data beside each macro in the cycle after its read
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_capture <= 2'b00;
    else
      read_capture <= read_enable;
  end

  for (genvar index = 0; index < 2; index++) begin : g_read
    logic        read_clk;
    logic [63:0] value;

    llr_clk_gate u_gate (
      .clk       (clk),
      .enable    (read_capture[index]),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      value <= macro_data[index];
    end

    assign read_word[index] = value;
  end

  // Moment sums
  logic [1:0][39:0] s2_sum;
  logic [1:0][46:0] s4_sum;

  llr_moments u_moments (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_half  (sample_half),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .clear_valid  (clear_valid),
    .clear_half   (clear_half),
    .s2_sum       (s2_sum),
    .s4_sum       (s4_sum)
  );

  // Solver
  logic        blind_start;
  logic        refine_start;
  logic [3:0]  solver_codes;
  logic [39:0] solver_s2;
  logic [46:0] solver_s4;
  logic [17:0] solver_a16;
  logic [7:0]  solver_scale;
  logic [27:0] c_sum;
  logic [15:0] e_sum;
  // The read sequencer tracks the solver itself, so busy is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        solver_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        blind_done;
  logic [17:0] a16;
  logic        refine_done;
  logic [18:0] a_ref;
  logic [11:0] gain;
  logic [5:0]  shift;

  llr_solver u_solver (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .blind_start  (blind_start),
    .refine_start (refine_start),
    .codes        (solver_codes),
    .s2           (solver_s2),
    .s4           (solver_s4),
    .a16_in       (solver_a16),
    .c_sum        (c_sum),
    .e_sum        (e_sum),
    .scale        (solver_scale),
    .busy         (solver_busy),
    .blind_done   (blind_done),
    .a16          (a16),
    .refine_done  (refine_done),
    .a_ref        (a_ref),
    .gain         (gain),
    .shift        (shift)
  );

  // Demap lanes
  logic                   lane_valid;
  logic                   lane_llr_pass;
  logic [LANES-1:0][15:0] lane_i;
  logic [LANES-1:0][15:0] lane_q;
  logic [18:0]            lane_amplitude;
  logic [11:0]            lane_gain;
  logic [5:0]             lane_shift;
  logic [3:0]             lane_clip;
  // The lanes run in step, so only lane 0's valid is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       lane_out_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][18:0] lane_c;
  logic [LANES-1:0][6:0]  lane_e;
  logic [LANES-1:0][29:0] lane_llr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    llr_lane u_lane (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .in_valid    (lane_valid),
      .in_llr_pass (lane_llr_pass),
      .in_i        (lane_i[lane]),
      .in_q        (lane_q[lane]),
      .amplitude   (lane_amplitude),
      .gain        (lane_gain),
      .shift       (lane_shift),
      .clip        (lane_clip),
      .out_valid   (lane_out_valid[lane]),
      .out_c       (lane_c[lane]),
      .out_e       (lane_e[lane]),
      .out_llr     (lane_llr[lane])
    );
  end

  // Decision-directed sums
  logic correlator_clear;
  logic term_valid;

  llr_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .clear      (correlator_clear),
    .term_valid (term_valid),
    .term_c     (lane_c),
    .term_e     (lane_e),
    .c_sum      (c_sum),
    .e_sum      (e_sum)
  );

  // Read sequencer and LLR output registers
  llr_read_seq #(
    .LANES (LANES)
  ) u_read (
    .clk              (clk),
    .rst_n            (reset_n),
    .close_valid      (close_valid),
    .close_half       (close_half),
    .close_codes      (close_codes),
    .close_retx       (close_retx),
    .close_scale      (close_scale),
    .close_clip       (close_clip),
    .close_error      (close_error),
    .close_window     (close_window),
    .close_tti        (close_tti),
    .free_valid       (free_valid),
    .free_half        (free_half),
    .s2_sum           (s2_sum),
    .s4_sum           (s4_sum),
    .blind_start      (blind_start),
    .refine_start     (refine_start),
    .solver_codes     (solver_codes),
    .solver_s2        (solver_s2),
    .solver_s4        (solver_s4),
    .solver_a16       (solver_a16),
    .solver_scale     (solver_scale),
    .blind_done       (blind_done),
    .a16              (a16),
    .refine_done      (refine_done),
    .a_ref            (a_ref),
    .gain             (gain),
    .shift            (shift),
    .correlator_clear (correlator_clear),
    .term_valid       (term_valid),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_word        (read_word),
    .lane_valid       (lane_valid),
    .lane_llr_pass    (lane_llr_pass),
    .lane_i           (lane_i),
    .lane_q           (lane_q),
    .lane_amplitude   (lane_amplitude),
    .lane_gain        (lane_gain),
    .lane_shift       (lane_shift),
    .lane_clip        (lane_clip),
    .lane_out_valid   (lane_out_valid[0]),
    .lane_out_llr     (lane_llr),
    .grant            (cfg_grant_q),
    .llr_request      (llr_request),
    .llr_valid        (llr_valid),
    .llr_first        (llr_first),
    .llr_last         (llr_last),
    .llr_data         (llr_data),
    .llr_codes        (llr_codes),
    .llr_retx         (llr_retx),
    .llr_error        (llr_error),
    .llr_window       (llr_window),
    .llr_tti          (llr_tti)
  );

endmodule
