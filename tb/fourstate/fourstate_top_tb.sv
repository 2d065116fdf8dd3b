// Four-state reset run of llr_top

`timescale 1ns/1ps

module fourstate_top_tb;

  localparam int START_CYCLES = 4;
  localparam int RESET_CYCLES = 16;

  int idle_cycles;
  int unknown_count;
  int handshake_count;

  // Clock
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Ports at their idle values; the reset pin starts unknown
  logic [3:0]       sym_valid = 4'd0;
  logic [3:0]       sym_ready;
  logic [3:0][15:0] sym_i = '0;
  logic [3:0][15:0] sym_q = '0;
  logic [3:0][3:0]  sym_code = '0;
  logic [3:0][1:0]  sym_tag = '0;
  logic             harq_in_tvalid = 1'b0;
  logic             harq_in_tready;
  logic [255:0]     harq_in_tdata = '0;
  logic             harq_in_tlast = 1'b0;
  logic [10:0]      harq_in_tuser = '0;
  logic             harq_out_tvalid;
  logic             harq_out_tready = 1'b1;
  logic [255:0]     harq_out_tdata;
  logic             harq_out_tlast;
  logic [12:0]      harq_out_tuser;
  logic             rst_n = 1'bx;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;
  logic [19:0]      scan_in = '0;
  logic [19:0]      scan_out;

  llr_top dut (
    .sym0_valid      (sym_valid[0]),
    .sym0_ready      (sym_ready[0]),
    .sym0_i          (sym_i[0]),
    .sym0_q          (sym_q[0]),
    .sym0_code       (sym_code[0]),
    .sym0_tag        (sym_tag[0]),
    .sym1_valid      (sym_valid[1]),
    .sym1_ready      (sym_ready[1]),
    .sym1_i          (sym_i[1]),
    .sym1_q          (sym_q[1]),
    .sym1_code       (sym_code[1]),
    .sym1_tag        (sym_tag[1]),
    .sym2_valid      (sym_valid[2]),
    .sym2_ready      (sym_ready[2]),
    .sym2_i          (sym_i[2]),
    .sym2_q          (sym_q[2]),
    .sym2_code       (sym_code[2]),
    .sym2_tag        (sym_tag[2]),
    .sym3_valid      (sym_valid[3]),
    .sym3_ready      (sym_ready[3]),
    .sym3_i          (sym_i[3]),
    .sym3_q          (sym_q[3]),
    .sym3_code       (sym_code[3]),
    .sym3_tag        (sym_tag[3]),
    .harq_in_tvalid  (harq_in_tvalid),
    .harq_in_tready  (harq_in_tready),
    .harq_in_tdata   (harq_in_tdata),
    .harq_in_tlast   (harq_in_tlast),
    .harq_in_tuser   (harq_in_tuser),
    .harq_out_tvalid (harq_out_tvalid),
    .harq_out_tready (harq_out_tready),
    .harq_out_tdata  (harq_out_tdata),
    .harq_out_tlast  (harq_out_tlast),
    .harq_out_tuser  (harq_out_tuser),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Print the low bits of a value, unknown bits included
  function automatic string bits(input logic [12:0] value, input int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  // Report one output if it is unknown
  task automatic expect_known(input string name, input logic [12:0] value, input int width, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("fourstate: llr_top cycle %0d after reset: %s is %s", cycle, name, bits(value, width));
    end
  endtask

  // Report a handshake output that is not low during reset
  task automatic expect_low(input string name, input logic value, input int cycle);
    if (value !== 1'b0) begin
      handshake_count++;
      if (handshake_count <= 20)
        $display("fourstate: llr_top reset cycle %0d: %s is %b, not 0", cycle, name, value);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", idle_cycles))
      idle_cycles = 200;
    unknown_count = 0;
    handshake_count = 0;

    // Run from the unknown start
    $display("fourstate: llr_top %0d cycles from an unknown state", START_CYCLES);
    repeat (START_CYCLES) @(negedge clk);

    // Check that the run really starts unknown
    // A design or simulator that sets its registers at time zero would pass for the wrong reason.
    if (!$isunknown({sym_ready, harq_in_tready, harq_out_tvalid, harq_out_tlast, harq_out_tuser})) begin
      $display("fourstate: llr_top FAIL, every control output is known before reset, so the start is not unknown");
      $finish;
    end

    // Hold reset for its minimum length
    // Ready and valid outputs must be low from the second rising edge of reset on.
    $display("fourstate: llr_top reset low for %0d cycles", RESET_CYCLES);
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        for (int c = 0; c < 4; c++)
          expect_low($sformatf("sym%0d_ready", c), sym_ready[c], cycle);
        expect_low("harq_in_tready", harq_in_tready, cycle);
        expect_low("harq_out_tvalid", harq_out_tvalid, cycle);
      end
    end
    rst_n = 1'b1;

    // Check every control output in each idle cycle
    $display("fourstate: llr_top checking %0d idle cycles", idle_cycles);
    for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < 4; c++)
        expect_known($sformatf("sym%0d_ready", c), 13'(sym_ready[c]), 1, cycle);
      expect_known("harq_in_tready", 13'(harq_in_tready), 1, cycle);
      expect_known("harq_out_tvalid", 13'(harq_out_tvalid), 1, cycle);
      expect_known("harq_out_tlast", 13'(harq_out_tlast), 1, cycle);
      expect_known("harq_out_tuser", harq_out_tuser, 13, cycle);
    end

    if (unknown_count == 0 && handshake_count == 0)
      $display("fourstate: llr_top PASS, handshakes low in reset, no control output unknown in %0d cycles after reset",
               idle_cycles);
    else
      $display("fourstate: llr_top FAIL, %0d handshake samples not low in reset, %0d unknown control output samples after reset",
               handshake_count, unknown_count);
    $finish;
  end

endmodule
