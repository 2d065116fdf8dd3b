// Four-state reset run of llr_carrier

`timescale 1ns/1ps

module fourstate_carrier_tb;

  localparam int START_CYCLES = 4;
  localparam int RESET_CYCLES = 16;

  int idle_cycles;
  int unknown_count;

  // Clock
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Ports at their idle values; the reset pin starts unknown
  logic        rst_n = 1'bx;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
  logic        sym_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic [3:0]  sym_code = 4'd0;
  logic [15:0] sym_i = 16'd0;
  logic [15:0] sym_q = 16'd0;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_codes = 4'd0;
  logic        cfg_retx = 1'b0;
  logic [7:0]  cfg_scale = 8'd0;
  logic [3:0]  cfg_clip = 4'd0;
  logic        sym_ready;
  logic        cfg_grant = 1'b0;
  logic        llr_request;
  logic        llr_valid;
  logic        llr_first;
  logic        llr_last;
  logic [3:0]  llr_codes;
  logic        llr_retx;
  logic        llr_error;
  logic [3:0]  llr_window;
  logic [3:0]  llr_tti;

  // llr_data is left open because its width follows LANES and it carries no control.
  llr_carrier dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sym_valid   (sym_valid),
    .sym_first   (sym_first),
    .sym_code    (sym_code),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .cfg_valid   (cfg_valid),
    .cfg_codes   (cfg_codes),
    .cfg_retx    (cfg_retx),
    .cfg_scale   (cfg_scale),
    .cfg_clip    (cfg_clip),
    .sym_ready   (sym_ready),
    .cfg_grant   (cfg_grant),
    .llr_request (llr_request),
    .llr_valid   (llr_valid),
    .llr_first   (llr_first),
    .llr_last    (llr_last),
    .llr_data    (),
    .llr_codes   (llr_codes),
    .llr_retx    (llr_retx),
    .llr_error   (llr_error),
    .llr_window  (llr_window),
    .llr_tti     (llr_tti)
  );

  // Print the low bits of a value, unknown bits included
  function automatic string bits(input logic [3:0] value, input int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  // Report one output if it is unknown
  task automatic expect_known(input string name, input logic [3:0] value, input int width, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("fourstate: llr_carrier cycle %0d after reset: %s is %s", cycle, name, bits(value, width));
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", idle_cycles))
      idle_cycles = 200;
    unknown_count = 0;

    // Run from the unknown start
    $display("fourstate: llr_carrier %0d cycles from an unknown state", START_CYCLES);
    repeat (START_CYCLES) @(negedge clk);

    // Check that the run really starts unknown
    // A design or simulator that sets its registers at time zero would pass for the wrong reason.
    if (!$isunknown({sym_ready, llr_request, llr_valid, llr_first, llr_last, llr_codes, llr_retx, llr_error, llr_window, llr_tti})) begin
      $display("fourstate: llr_carrier FAIL, every control output is known before reset, so the start is not unknown");
      $finish;
    end

    // Hold reset for its minimum length
    $display("fourstate: llr_carrier reset low for %0d cycles", RESET_CYCLES);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Check every control output in each idle cycle
    $display("fourstate: llr_carrier checking %0d idle cycles", idle_cycles);
    for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
      @(negedge clk);
      expect_known("sym_ready", 4'(sym_ready), 1, cycle);
      expect_known("llr_request", 4'(llr_request), 1, cycle);
      expect_known("llr_valid", 4'(llr_valid), 1, cycle);
      expect_known("llr_first", 4'(llr_first), 1, cycle);
      expect_known("llr_last", 4'(llr_last), 1, cycle);
      expect_known("llr_codes", llr_codes, 4, cycle);
      expect_known("llr_retx", 4'(llr_retx), 1, cycle);
      expect_known("llr_error", 4'(llr_error), 1, cycle);
      expect_known("llr_window", llr_window, 4, cycle);
      expect_known("llr_tti", llr_tti, 4, cycle);
    end

    if (unknown_count == 0)
      $display("fourstate: llr_carrier PASS, no control output unknown in %0d cycles after reset", idle_cycles);
    else
      $display("fourstate: llr_carrier FAIL, %0d unknown control output samples after reset", unknown_count);
    $finish;
  end

endmodule
