// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, expected lengths and clock gate list, written by scripts/scan_shift.sh
  `include "scan_chains.svh"

  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam int WINDOW = 32;
  localparam int WARMUP = 4;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  logic [CHAINS-1:0]  stimulus [CYCLES];
  logic [CHAINS-1:0]  response [CYCLES];
  logic               counting = 1'b0;
  int                 clock_edges = 0;
  int                 gate_edges [GATES + 1];
  int                 failures = 0;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  always @(posedge clk)
    if (counting)
      clock_edges++;

`ifdef SCAN_TOP
  llr_top dut (
    .sym0_valid      (1'b0),
    .sym0_ready      (),
    .sym0_i          (16'd0),
    .sym0_q          (16'd0),
    .sym0_code       (4'd0),
    .sym0_tag        (2'd0),
    .sym1_valid      (1'b0),
    .sym1_ready      (),
    .sym1_i          (16'd0),
    .sym1_q          (16'd0),
    .sym1_code       (4'd0),
    .sym1_tag        (2'd0),
    .sym2_valid      (1'b0),
    .sym2_ready      (),
    .sym2_i          (16'd0),
    .sym2_q          (16'd0),
    .sym2_code       (4'd0),
    .sym2_tag        (2'd0),
    .sym3_valid      (1'b0),
    .sym3_ready      (),
    .sym3_i          (16'd0),
    .sym3_q          (16'd0),
    .sym3_code       (4'd0),
    .sym3_tag        (2'd0),
    .harq_in_tvalid  (1'b0),
    .harq_in_tready  (),
    .harq_in_tdata   (256'd0),
    .harq_in_tlast   (1'b0),
    .harq_in_tuser   (11'd0),
    .harq_out_tvalid (),
    .harq_out_tready (1'b0),
    .harq_out_tdata  (),
    .harq_out_tlast  (),
    .harq_out_tuser  (),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  llr_carrier dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sym_valid   (1'b0),
    .sym_first   (1'b0),
    .sym_code    (4'd0),
    .sym_i       (16'd0),
    .sym_q       (16'd0),
    .cfg_valid   (1'b0),
    .cfg_codes   (4'd0),
    .cfg_retx    (1'b0),
    .cfg_scale   (8'd0),
    .cfg_clip    (4'd0),
    .sym_ready   (),
    .cfg_grant   (1'b0),
    .llr_request (),
    .llr_valid   (),
    .llr_first   (),
    .llr_last    (),
    .llr_data    (),
    .llr_codes   (),
    .llr_retx    (),
    .llr_error   (),
    .llr_window  (),
    .llr_tti     ()
  );
`endif

  // Count the rising edges at every clock gate output
  `include "scan_gates.svh"

  // Find the delay at which the last samples of a chain repeat its input
  function automatic int measured_length(input int chain);
    bit match;
    for (int delay = 1; delay <= CYCLES - WINDOW; delay++) begin
      match = 1'b1;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES && match; cycle++)
        if (response[cycle][chain] !== (stimulus[cycle - delay][chain] ^ 1'(delay % 2)))
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int length;
    int wrong;
    int measured;
    int closed;

    seed = 7;

    // Make the pattern, one random bit per chain and cycle
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        stimulus[cycle][chain] = 1'($random(seed));
    for (int gate = 0; gate <= GATES; gate++)
      gate_edges[gate] = 0;

    // Hold every flop in shift; reset stays inactive so that only scan_en opens the gates
    $display("scan_shift: %s, %0d chains, %0d clock gates, shifting %0d cycles", LEVEL, CHAINS, GATES, CYCLES);
    $fflush;
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (WARMUP) @(negedge clk);

    // Shift, sampling each output before the next bit goes in
    counting = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      if (cycle % 250 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
    end
    counting = 1'b0;

    // Check each chain at exactly its expected length, each stage inverting
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected_length(chain);
      wrong = 0;
      for (int cycle = length; cycle < CYCLES; cycle++)
        if (response[cycle][chain] !== (stimulus[cycle - length][chain] ^ 1'(length % 2)))
          wrong++;
      measured = measured_length(chain);
      if (wrong == 0 && measured == length) begin
        $display("scan_shift: chain %0d PASS, length %0d flops, pattern out after exactly %0d cycles",
                 chain, length, measured);
      end else begin
        failures++;
        if (measured < 0)
          $display("scan_shift: chain %0d FAIL, expected length %0d, pattern never emerges (%0d of %0d samples wrong)",
                   chain, length, wrong, CYCLES - length);
        else
          $display("scan_shift: chain %0d FAIL, expected length %0d, pattern emerges after %0d cycles (%0d of %0d samples wrong)",
                   chain, length, measured, wrong, CYCLES - length);
      end
    end

    // Check that every clock gate passed every shift clock
    closed = 0;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_edges[gate] != clock_edges) begin
        closed++;
        if (closed <= 10)
          $display("scan_shift: clock gate %0d (%s) passed %0d of %0d clock edges", gate, gate_name(gate),
                   gate_edges[gate], clock_edges);
      end
    if (closed == 0) begin
      $display("scan_shift: clock gates PASS, all %0d passed %0d of %0d clock edges with scan_en = 1",
               GATES, clock_edges, clock_edges);
    end else begin
      failures++;
      $display("scan_shift: clock gates FAIL, %0d of %0d did not pass every clock edge", closed, GATES);
    end

    if (failures == 0)
      $display("scan_shift: %s PASS", LEVEL);
    else
      $display("scan_shift: %s FAIL, %0d failed items", LEVEL, failures);
    $finish;
  end

endmodule
