// Read sequencer against its mutant

module read_seq_miter #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   close_valid,
  input  logic                   close_half,
  input  logic [3:0]             close_codes,
  input  logic                   close_retx,
  input  logic [7:0]             close_scale,
  input  logic [3:0]             close_clip,
  input  logic                   close_error,
  input  logic [3:0]             close_window,
  input  logic [3:0]             close_tti,
  input  logic [1:0][39:0]       s2_sum,
  input  logic [1:0][46:0]       s4_sum,
  input  logic                   blind_done,
  input  logic [17:0]            a16,
  input  logic                   refine_done,
  input  logic [18:0]            a_ref,
  input  logic [11:0]            gain,
  input  logic [5:0]             shift,
  input  logic [1:0][63:0]       read_word,
  input  logic                   lane_out_valid,
  input  logic [LANES-1:0][29:0] lane_out_llr,
  input  logic                   grant
);

  // Outputs of both copies
  typedef struct packed {
    logic                   free_valid;
    logic                   free_half;
    logic                   blind_start;
    logic                   refine_start;
    logic [3:0]             solver_codes;
    logic [39:0]            solver_s2;
    logic [46:0]            solver_s4;
    logic [17:0]            solver_a16;
    logic [7:0]             solver_scale;
    logic                   correlator_clear;
    logic                   term_valid;
    logic [1:0]             read_enable;
    logic                   lane_valid;
    logic                   lane_llr_pass;
    logic [LANES-1:0][15:0] lane_i;
    logic [LANES-1:0][15:0] lane_q;
    logic [18:0]            lane_amplitude;
    logic [11:0]            lane_gain;
    logic [5:0]             lane_shift;
    logic [3:0]             lane_clip;
    logic                   llr_request;
    logic                   llr_valid;
    logic                   llr_first;
    logic                   llr_last;
    logic [30*LANES-1:0]    llr_data;
    logic [3:0]             llr_codes;
    logic                   llr_retx;
    logic                   llr_error;
    logic [3:0]             llr_window;
    logic [3:0]             llr_tti;
  } outputs_t;

  outputs_t   design_out;
  outputs_t   mutant_out;
  logic [7:0] design_address;
  logic [7:0] mutant_address;

  llr_read_seq #(.LANES(LANES)) u_design (
    .clk, .rst_n, .close_valid, .close_half, .close_codes, .close_retx, .close_scale, .close_clip,
    .close_error, .close_window, .close_tti, .s2_sum, .s4_sum, .blind_done, .a16, .refine_done,
    .a_ref, .gain, .shift, .read_word, .lane_out_valid, .lane_out_llr, .grant,
    .free_valid       (design_out.free_valid),
    .free_half        (design_out.free_half),
    .blind_start      (design_out.blind_start),
    .refine_start     (design_out.refine_start),
    .solver_codes     (design_out.solver_codes),
    .solver_s2        (design_out.solver_s2),
    .solver_s4        (design_out.solver_s4),
    .solver_a16       (design_out.solver_a16),
    .solver_scale     (design_out.solver_scale),
    .correlator_clear (design_out.correlator_clear),
    .term_valid       (design_out.term_valid),
    .read_enable      (design_out.read_enable),
    .read_address     (design_address),
    .lane_valid       (design_out.lane_valid),
    .lane_llr_pass    (design_out.lane_llr_pass),
    .lane_i           (design_out.lane_i),
    .lane_q           (design_out.lane_q),
    .lane_amplitude   (design_out.lane_amplitude),
    .lane_gain        (design_out.lane_gain),
    .lane_shift       (design_out.lane_shift),
    .lane_clip        (design_out.lane_clip),
    .llr_request      (design_out.llr_request),
    .llr_valid        (design_out.llr_valid),
    .llr_first        (design_out.llr_first),
    .llr_last         (design_out.llr_last),
    .llr_data         (design_out.llr_data),
    .llr_codes        (design_out.llr_codes),
    .llr_retx         (design_out.llr_retx),
    .llr_error        (design_out.llr_error),
    .llr_window       (design_out.llr_window),
    .llr_tti          (design_out.llr_tti)
  );

  mutant_read_seq #(.LANES(LANES)) u_mutant (
    .clk, .rst_n, .close_valid, .close_half, .close_codes, .close_retx, .close_scale, .close_clip,
    .close_error, .close_window, .close_tti, .s2_sum, .s4_sum, .blind_done, .a16, .refine_done,
    .a_ref, .gain, .shift, .read_word, .lane_out_valid, .lane_out_llr, .grant,
    .free_valid       (mutant_out.free_valid),
    .free_half        (mutant_out.free_half),
    .blind_start      (mutant_out.blind_start),
    .refine_start     (mutant_out.refine_start),
    .solver_codes     (mutant_out.solver_codes),
    .solver_s2        (mutant_out.solver_s2),
    .solver_s4        (mutant_out.solver_s4),
    .solver_a16       (mutant_out.solver_a16),
    .solver_scale     (mutant_out.solver_scale),
    .correlator_clear (mutant_out.correlator_clear),
    .term_valid       (mutant_out.term_valid),
    .read_enable      (mutant_out.read_enable),
    .read_address     (mutant_address),
    .lane_valid       (mutant_out.lane_valid),
    .lane_llr_pass    (mutant_out.lane_llr_pass),
    .lane_i           (mutant_out.lane_i),
    .lane_q           (mutant_out.lane_q),
    .lane_amplitude   (mutant_out.lane_amplitude),
    .lane_gain        (mutant_out.lane_gain),
    .lane_shift       (mutant_out.lane_shift),
    .lane_clip        (mutant_out.lane_clip),
    .llr_request      (mutant_out.llr_request),
    .llr_valid        (mutant_out.llr_valid),
    .llr_first        (mutant_out.llr_first),
    .llr_last         (mutant_out.llr_last),
    .llr_data         (mutant_out.llr_data),
    .llr_codes        (mutant_out.llr_codes),
    .llr_retx         (mutant_out.llr_retx),
    .llr_error        (mutant_out.llr_error),
    .llr_window       (mutant_out.llr_window),
    .llr_tti          (mutant_out.llr_tti)
  );

  // Compare the ports
  // A macro takes the read address only while its half is read and not
  // written, so the address is compared in the cycles of a read alone.
  always_comb begin
    assert (design_out == mutant_out);
    assert (design_out.read_enable == 2'b00 || design_address == mutant_address);
  end

endmodule
