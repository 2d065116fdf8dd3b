// Write side against its mutant

module write_side_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic        head_config,
  input  logic        head_first,
  input  logic [3:0]  head_code,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  input  logic        free_valid,
  input  logic        free_half
);

  localparam int CODES = 15;
  localparam int MUTATED_CODE = 10;

  // Outputs of both copies
  typedef struct packed {
    logic        pop;
    logic        close_valid;
    logic        close_half;
    logic [3:0]  close_codes;
    logic        close_retx;
    logic [7:0]  close_scale;
    logic [3:0]  close_clip;
    logic        close_error;
    logic [3:0]  close_window;
    logic [3:0]  close_tti;
    logic [1:0]  write_enable;
    logic [63:0] write_data;
    logic        sample_valid;
    logic        sample_half;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic        clear_valid;
    logic        clear_half;
  } outputs_t;

  outputs_t   design_out;
  outputs_t   mutant_out;
  logic [7:0] design_address;
  logic [7:0] mutant_address;

  llr_write_side u_design (
    .clk, .rst_n, .scan_en, .head_valid, .head_config, .head_first, .head_code, .head_i, .head_q,
    .pop           (design_out.pop),
    .close_valid   (design_out.close_valid),
    .close_half    (design_out.close_half),
    .close_codes   (design_out.close_codes),
    .close_retx    (design_out.close_retx),
    .close_scale   (design_out.close_scale),
    .close_clip    (design_out.close_clip),
    .close_error   (design_out.close_error),
    .close_window  (design_out.close_window),
    .close_tti     (design_out.close_tti),
    .free_valid, .free_half,
    .write_enable  (design_out.write_enable),
    .write_address (design_address),
    .write_data    (design_out.write_data),
    .sample_valid  (design_out.sample_valid),
    .sample_half   (design_out.sample_half),
    .sample_i      (design_out.sample_i),
    .sample_q      (design_out.sample_q),
    .clear_valid   (design_out.clear_valid),
    .clear_half    (design_out.clear_half)
  );

  mutant_write_side u_mutant (
    .clk, .rst_n, .scan_en, .head_valid, .head_config, .head_first, .head_code, .head_i, .head_q,
    .pop           (mutant_out.pop),
    .close_valid   (mutant_out.close_valid),
    .close_half    (mutant_out.close_half),
    .close_codes   (mutant_out.close_codes),
    .close_retx    (mutant_out.close_retx),
    .close_scale   (mutant_out.close_scale),
    .close_clip    (mutant_out.close_clip),
    .close_error   (mutant_out.close_error),
    .close_window  (mutant_out.close_window),
    .close_tti     (mutant_out.close_tti),
    .free_valid, .free_half,
    .write_enable  (mutant_out.write_enable),
    .write_address (mutant_address),
    .write_data    (mutant_out.write_data),
    .sample_valid  (mutant_out.sample_valid),
    .sample_half   (mutant_out.sample_half),
    .sample_i      (mutant_out.sample_i),
    .sample_q      (mutant_out.sample_q),
    .clear_valid   (mutant_out.clear_valid),
    .clear_half    (mutant_out.clear_half)
  );

  // Compare the ports
  // The carrier muxes the write address onto the macros only while a half
  // is written, so the address is compared in those cycles alone.
  always_comb begin
    assert (design_out == mutant_out);
    assert (design_out.write_enable == 2'b00 || design_address == mutant_address);
  end

  // Hold every register but the mutated count equal
  always_comb begin
    assert (u_design.pending_codes == u_mutant.pending_codes);
    assert (u_design.pending_retx == u_mutant.pending_retx);
    assert (u_design.pending_scale == u_mutant.pending_scale);
    assert (u_design.pending_clip == u_mutant.pending_clip);
    assert (u_design.codes == u_mutant.codes);
    assert (u_design.retx == u_mutant.retx);
    assert (u_design.scale == u_mutant.scale);
    assert (u_design.clip == u_mutant.clip);
    assert (u_design.tti == u_mutant.tti);
    assert (u_design.window == u_mutant.window);
    assert (u_design.half == u_mutant.half);
    assert (u_design.fresh == u_mutant.fresh);
    assert (u_design.window_error == u_mutant.window_error);
    assert (u_design.read_owned == u_mutant.read_owned);
    assert (u_design.clear_pending == u_mutant.clear_pending);
    assert (u_design.reached == u_mutant.reached);
    assert (u_design.symbol_word == u_mutant.symbol_word);
    assert (u_design.partner_word == u_mutant.partner_word);
    assert (u_design.u_symbol_gate.u_icg.latched == u_mutant.u_symbol_gate.u_icg.latched);
    assert (u_design.u_pair_gate.u_icg.latched == u_mutant.u_pair_gate.u_icg.latched);
  end

  for (genvar code = 0; code < CODES; code++) begin : g_code
    always_comb begin
      assert (u_design.ahead[code] == u_mutant.ahead[code]);
      assert (u_design.hold[code] == u_mutant.hold[code]);
      assert (u_design.g_hold[code].u_gate.u_icg.latched == u_mutant.g_hold[code].u_gate.u_icg.latched);
      if (code != MUTATED_CODE)
        assert (u_design.count[code] == u_mutant.count[code]);
    end
  end

  // Allow the mutated count apart only while K is 0 and no window is open
  always_comb begin
    assert (u_design.count[MUTATED_CODE] == u_mutant.count[MUTATED_CODE]
            || (u_design.codes == 4'd0 && u_design.window == 4'd15));
  end

endmodule
