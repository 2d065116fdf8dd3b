// Window read sequencer

module llr_read_seq
  import llr_carrier_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Window handover from the write side
  input  logic                   close_valid,
  input  logic                   close_half,
  input  logic [3:0]             close_codes,
  input  logic                   close_retx,
  input  logic [7:0]             close_scale,
  input  logic [3:0]             close_clip,
  input  logic                   close_error,
  input  logic [3:0]             close_window,
  input  logic [3:0]             close_tti,
  output logic                   free_valid,
  output logic                   free_half,

  // Moment sums of both halves
  input  logic [1:0][39:0]       s2_sum,
  input  logic [1:0][46:0]       s4_sum,

  // Solver
  output logic                   blind_start,
  output logic                   refine_start,
  output logic [3:0]             solver_codes,
  output logic [39:0]            solver_s2,
  output logic [46:0]            solver_s4,
  output logic [17:0]            solver_a16,
  output logic [7:0]             solver_scale,
  input  logic                   blind_done,
  input  logic [17:0]            a16,
  input  logic                   refine_done,
  input  logic [18:0]            a_ref,
  input  logic [11:0]            gain,
  input  logic [5:0]             shift,

  // Correlator
  output logic                   correlator_clear,
  output logic                   term_valid,

  // Memory read port
  output logic [1:0]             read_enable,
  output logic [7:0]             read_address,
  input  logic [1:0][63:0]       read_word,

  // Demap lanes
  output logic                   lane_valid,
  output logic                   lane_llr_pass,
  output logic [LANES-1:0][15:0] lane_i,
  output logic [LANES-1:0][15:0] lane_q,
  output logic [18:0]            lane_amplitude,
  output logic [11:0]            lane_gain,
  output logic [5:0]             lane_shift,
  output logic [3:0]             lane_clip,
  input  logic                   lane_out_valid,
  input  logic [LANES-1:0][29:0] lane_out_llr,

  // Grant and LLR beats
  input  logic                   grant,
  output logic                   llr_request,
  output logic                   llr_valid,
  output logic                   llr_first,
  output logic                   llr_last,
  output logic [30*LANES-1:0]    llr_data,
  output logic [3:0]             llr_codes,
  output logic                   llr_retx,
  output logic                   llr_error,
  output logic [3:0]             llr_window,
  output logic [3:0]             llr_tti
);

  // The last sample of a window reaches the moment unit in its closing
  // cycle, and the blind start reaches the solver three cycles after that
  // without any wait, so only the rest of the moment latency is waited.
  localparam int MOMENTS_WAIT = (MOMENTS_LATENCY > 3) ? MOMENTS_LATENCY - 3 : 0;

  // The last word issued reaches the lanes three cycles later (address
  // register, macro, read data register), one more for the odd symbol of a
  // single lane, and the refine start is registered once.
  localparam int ODD_FEED = (LANES == 1) ? 1 : 0;
  localparam int CORRELATION_WAIT = 1 + ODD_FEED + LANE_LATENCY + CORRELATOR_LATENCY;
  localparam int WAIT_BITS = $clog2((MOMENTS_WAIT > CORRELATION_WAIT ? MOMENTS_WAIT : CORRELATION_WAIT) + 1);

  // Store each half's window description
  logic [1:0][3:0] window_codes;
  logic [1:0]      window_retx;
  logic [1:0][7:0] window_scale;
  logic [1:0][3:0] window_clip;
  logic [1:0]      window_error;
  logic [1:0][3:0] window_number;
  logic [1:0][3:0] window_tti;
  logic [1:0]      closed;

  logic blind_take;
  logic main_take;
  logic blind_half;
  logic main_half;

  for (genvar index = 0; index < 2; index++) begin : g_window
    always_ff @(posedge clk) begin
      if (close_valid && close_half == 1'(index)) begin
        window_codes[index] <= close_codes;
        window_retx[index] <= close_retx;
        window_scale[index] <= close_scale;
        window_clip[index] <= close_clip;
        window_error[index] <= close_error;
        window_number[index] <= close_window;
        window_tti[index] <= close_tti;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        closed[index] <= 1'b0;
      else if (close_valid && close_half == 1'(index))
        closed[index] <= 1'b1;
      else if (blind_take && blind_half == 1'(index))
        closed[index] <= 1'b0;
    end
  end

  // Blind states: moment wait and blind solve of the next window
  typedef enum logic [1:0] {
    BLIND_IDLE,
    BLIND_WAIT,
    BLIND_SOLVE,
    BLIND_READY
  } blind_state_t;

  // Main states: both read passes and the refine solve
  typedef enum logic [2:0] {
    MAIN_IDLE,
    MAIN_PASS1,
    MAIN_DRAIN1,
    MAIN_REFINE,
    MAIN_GRANT,
    MAIN_PASS2,
    MAIN_DRAIN2
  } main_state_t;

  blind_state_t blind_state;
  main_state_t main_state;
  logic [WAIT_BITS-1:0] blind_wait;
  logic [WAIT_BITS-1:0] main_wait;
  logic solver_for_blind;
  logic granted;
  logic issue;
  logic issue_last;
  logic beat_valid;
  logic beat_last;
  logic blind_finish;
  logic blind_ready;
  logic main_reading;
  logic main_refining;

  // Hand over between the two sequences
  assign main_reading = main_state == MAIN_PASS1 || main_state == MAIN_PASS2;
  assign main_refining = main_state == MAIN_DRAIN1 || main_state == MAIN_REFINE;

  // The blind solve waits while pass 1 fills the correlator and while the
  // refine solve runs, because both solves share the solver inputs.
  assign solver_for_blind = main_state != MAIN_PASS1 && !main_refining;
  assign blind_take = blind_state == BLIND_IDLE && closed[blind_half];
  assign blind_finish = blind_state == BLIND_SOLVE && blind_done && !blind_start;
  assign blind_ready = blind_state == BLIND_READY || blind_finish;
  assign main_take = main_state == MAIN_IDLE && blind_ready;

  // Step the blind sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blind_state <= BLIND_IDLE;
      blind_half <= 1'b0;
      blind_wait <= '0;
      blind_start <= 1'b0;
    end else begin
      blind_start <= 1'b0;
      case (blind_state)
        BLIND_IDLE: begin
          if (blind_take) begin
            blind_wait <= WAIT_BITS'(MOMENTS_WAIT);
            blind_state <= BLIND_WAIT;
          end
        end
        BLIND_WAIT: begin
          if (blind_wait != '0) begin
            blind_wait <= blind_wait - 1'b1;
          end else if (solver_for_blind) begin
            blind_start <= 1'b1;
            blind_state <= BLIND_SOLVE;
          end
        end
        BLIND_SOLVE, BLIND_READY: begin
          if (main_take) begin
            blind_half <= !blind_half;
            blind_state <= BLIND_IDLE;
          end else if (blind_finish) begin
            blind_state <= BLIND_READY;
          end
        end
        default: blind_state <= BLIND_IDLE;
      endcase
    end
  end

  // Keep the blind amplitude for pass 1 and the refine solve
  logic [17:0] blind_amplitude;

  always_ff @(posedge clk) begin
    if (blind_finish)
      blind_amplitude <= a16;
  end

  // Step the main sequence
  logic [7:0] word;
  logic       phase;
  logic [7:0] word_last;

  assign word_last = {window_codes[main_half], 4'hf} - 8'd16;
  assign issue = main_reading && (LANES == 2 || !phase);
  assign issue_last = issue && word == word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_state <= MAIN_IDLE;
      main_half <= 1'b0;
      main_wait <= '0;
      word <= 8'd0;
      phase <= 1'b0;
      refine_start <= 1'b0;
      correlator_clear <= 1'b0;
      lane_llr_pass <= 1'b0;
    end else begin
      refine_start <= 1'b0;
      correlator_clear <= 1'b0;
      if (main_reading)
        phase <= !phase;
      if (issue)
        word <= issue_last ? 8'd0 : word + 8'd1;
      case (main_state)
        MAIN_IDLE: begin
          if (main_take) begin
            main_half <= blind_half;
            correlator_clear <= 1'b1;
            lane_llr_pass <= 1'b0;
            phase <= 1'b0;
            main_state <= MAIN_PASS1;
          end
        end
        MAIN_PASS1: begin
          if (issue_last) begin
            main_wait <= WAIT_BITS'(CORRELATION_WAIT);
            main_state <= MAIN_DRAIN1;
          end
        end
        MAIN_DRAIN1: begin
          if (main_wait != '0) begin
            main_wait <= main_wait - 1'b1;
          end else begin
            refine_start <= 1'b1;
            main_state <= MAIN_REFINE;
          end
        end
        MAIN_REFINE: begin
          if (refine_done && !refine_start && (granted || grant)) begin
            lane_llr_pass <= 1'b1;
            phase <= 1'b0;
            main_state <= MAIN_PASS2;
          end else if (refine_done && !refine_start) begin
            main_state <= MAIN_GRANT;
          end
        end
        MAIN_GRANT: begin
          if (grant) begin
            lane_llr_pass <= 1'b1;
            phase <= 1'b0;
            main_state <= MAIN_PASS2;
          end
        end
        MAIN_PASS2: begin
          if (issue_last)
            main_state <= MAIN_DRAIN2;
        end
        MAIN_DRAIN2: begin
          if (beat_valid && beat_last)
            main_state <= MAIN_IDLE;
        end
        default: main_state <= MAIN_IDLE;
      endcase
    end
  end

  // Keep the refined amplitude and the LLR scale for pass 2
  logic [18:0] refined_amplitude;
  logic [11:0] refined_gain;
  logic [5:0]  refined_shift;

  always_ff @(posedge clk) begin
    if (main_state == MAIN_REFINE && refine_done && !refine_start) begin
      refined_amplitude <= a_ref;
      refined_gain <= gain;
      refined_shift <= shift;
    end
  end

  // Request the grant while the refine solve runs, which hides the round trip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_request <= 1'b0;
      granted <= 1'b0;
    end else begin
      if (grant && llr_request)
        llr_request <= 1'b0;
      else if (main_state == MAIN_DRAIN1 && main_wait == '0)
        llr_request <= 1'b1;

      if (grant && llr_request)
        granted <= 1'b1;
      else if (main_state != MAIN_REFINE)
        granted <= 1'b0;
    end
  end

  // Drive the solver from the window that owns it. The select is registered
  // in the cycle that decides a start, so it is settled when the start arrives.
  logic solver_half;

  always_ff @(posedge clk) begin
    solver_half <= main_refining ? main_half : blind_half;
  end
  assign solver_codes = window_codes[solver_half];
  assign solver_scale = window_scale[solver_half];
  assign solver_s2 = s2_sum[solver_half];
  assign solver_s4 = s4_sum[solver_half];
  assign solver_a16 = blind_amplitude;

  // Issue memory reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
    end else begin
      read_enable[0] <= issue && !main_half;
      read_enable[1] <= issue && main_half;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_address <= word;
  end

  // Follow each read to the lanes
  logic [1+ODD_FEED:0] feed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      feed <= '0;
    else
      feed <= {feed[ODD_FEED:0], |read_enable};
  end

  // Feed the lanes from the read data register
  logic [63:0] lane_word;

  assign lane_word = read_word[main_half];

  if (LANES == 2) begin : g_feed_pair
    assign lane_valid = feed[1];
    assign lane_i[0] = lane_word[15:0];
    assign lane_q[0] = lane_word[31:16];
    assign lane_i[1] = lane_word[47:32];
    assign lane_q[1] = lane_word[63:48];
  end else begin : g_feed_single
    assign lane_valid = feed[1] || feed[2];
    assign lane_i[0] = feed[2] ? lane_word[47:32] : lane_word[15:0];
    assign lane_q[0] = feed[2] ? lane_word[63:48] : lane_word[31:16];
  end

  assign lane_amplitude = lane_llr_pass ? refined_amplitude : {1'b0, blind_amplitude};
  assign lane_gain = refined_gain;
  assign lane_shift = refined_shift;
  assign lane_clip = window_error[main_half] ? 4'd0 : window_clip[main_half];

  // Route lane results to the correlator or to the LLR beats
  logic [8:0] beat;
  logic [8:0] beat_final;

  assign term_valid = lane_out_valid && !lane_llr_pass;
  assign beat_valid = lane_out_valid && lane_llr_pass;

  if (LANES == 2) begin : g_beats_pair
    assign beat_final = {1'b0, window_codes[main_half], 4'hf} - 9'd16;
  end else begin : g_beats_single
    assign beat_final = {window_codes[main_half], 5'h1f} - 9'd32;
  end

  assign beat_last = beat == beat_final;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= 9'd0;
    else if (beat_valid)
      beat <= beat_last ? 9'd0 : beat + 9'd1;
  end

  // Register the LLR beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_last <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      llr_valid <= beat_valid;
      llr_first <= beat_valid && beat == 9'd0;
      llr_last <= beat_valid && beat_last;
      free_valid <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    llr_data <= lane_out_llr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_codes <= 4'd0;
      llr_retx <= 1'b0;
      llr_error <= 1'b0;
      llr_window <= 4'd0;
      llr_tti <= 4'd0;
      free_half <= 1'b0;
    end else if (main_take) begin
      llr_codes <= window_codes[blind_half];
      llr_retx <= window_retx[blind_half];
      llr_error <= window_error[blind_half];
      llr_window <= window_number[blind_half];
      llr_tti <= window_tti[blind_half];
      free_half <= blind_half;
    end
  end

endmodule
