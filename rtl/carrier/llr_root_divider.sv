// Radix-4 square root and divider

module llr_root_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,
  input  logic        root_load,
  input  logic [47:0] radicand,
  input  logic        divisor_load,
  input  logic [30:0] divisor,
  input  logic        dividend_load,
  input  logic [30:0] dividend_high,
  input  logic [19:0] dividend_low,
  input  logic        step,
  output logic [23:0] result
);

  // A root takes four radicand bits a digit; a division takes two dividend bits a digit,
  // and its high part must be below the divisor. The remainder register already holds the
  // first two new bits of a root digit, so every digit starts from {remainder, rest[43:42]}.
  logic        root_mode;
  logic [30:0] remainder;
  logic [43:0] rest;
  logic [32:0] trial1;
  logic [32:0] trial3;
  logic        clk_digit;
  logic        clk_trial;

  llr_clk_gate u_gate_digit (
    .clk       (clk),
    .enable    (root_load | dividend_load | step),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_digit)
  );

  llr_clk_gate u_gate_trial (
    .clk       (clk),
    .enable    (divisor_load | root_load | (step & root_mode)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_trial)
  );

  // Form the first root digit while loading, from the top four radicand bits alone
  logic [3:0] top;
  logic [1:0] first_digit;
  logic [3:0] first_square;

  assign top = radicand[47:44];

  always_comb begin
    if (top >= 4'd9) begin
      first_digit = 2'd3;
      first_square = 4'd9;
    end else if (top >= 4'd4) begin
      first_digit = 2'd2;
      first_square = 4'd4;
    end else if (top >= 4'd1) begin
      first_digit = 2'd1;
      first_square = 4'd1;
    end else begin
      first_digit = 2'd0;
      first_square = 4'd0;
    end
  end

  // Try digits 1 to 3. For a root q they cost 8q + 1, 16q + 4 and 24q + 9 = 8 (3q + 1) + 1,
  // for a division d, 2d and 3d. The registers hold the first and third trial ready for the next digit.
  logic [32:0] partial;
  logic [32:0] trial2;

  assign partial = {remainder, rest[43:42]};
  assign trial2 = {trial1[31:3], root_mode ? 4'b0100 : {trial1[2:0], 1'b0}};

  // A difference that is kept is below the divisor or twice the root, so its top bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] less1;
  logic [33:0] less2;
  logic [33:0] less3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign less1 = {1'b0, partial} - {1'b0, trial1};
  assign less2 = {1'b0, partial} - {1'b0, trial2};
  assign less3 = {1'b0, partial} - {1'b0, trial3};

  // Take the largest digit that leaves no borrow
  logic        take3;
  logic        take2;
  logic        take1;
  logic        take0;
  logic [1:0]  digit;
  logic [23:0] next_result;
  logic [30:0] next_remainder;

  assign take3 = ~less3[33];
  assign take2 = less3[33] & ~less2[33];
  assign take1 = less3[33] & less2[33] & ~less1[33];
  assign take0 = less3[33] & less2[33] & less1[33];
  assign digit = {take3 | take2, take3 | take1};
  assign next_result = {result[21:0], digit};
  assign next_remainder = ({31{take3}} & less3[30:0]) | ({31{take2}} & less2[30:0])
                        | ({31{take1}} & less1[30:0]) | ({31{take0}} & partial[30:0]);

  // Update 3q + 1 for each root digit d as 4 (3q + 1) + 3d - 3. Its top two bits shift out.
  logic [23:0] root3;
  logic [23:0] root3_up;
  logic [23:0] root3_down;
  logic [25:0] next_root3;

  assign root3 = trial3[26:3];
  assign root3_up = root3 + 24'd1;
  assign root3_down = root3 - 24'd1;
  assign next_root3 = ({26{take3}} & {root3_up, 2'b10}) | ({26{take2}} & {root3, 2'b11})
                    | ({26{take1}} & {root3, 2'b00}) | ({26{take0}} & {root3_down, 2'b01});

  logic root_step;
  logic divide_step;

  assign root_step = step & root_mode & ~root_load & ~dividend_load;
  assign divide_step = step & ~root_mode & ~root_load & ~dividend_load;

  always_ff @(posedge clk_digit) begin
    root_mode <= root_load | (root_mode & ~dividend_load);
    remainder <= ({31{root_load}} & {25'b0, top - first_square, radicand[43:42]})
               | ({31{dividend_load}} & dividend_high)
               | ({31{root_step}} & {next_remainder[28:0], rest[41:40]})
               | ({31{divide_step}} & next_remainder);
    rest <= ({44{root_load}} & {radicand[41:0], 2'b00})
          | ({44{dividend_load}} & {dividend_low, 24'b0})
          | ({44{root_step}} & {rest[39:0], 4'b0000})
          | ({44{divide_step}} & {rest[41:0], 2'b00});
    result <= ({24{root_load}} & {22'b0, first_digit})
            | ({24{root_step | divide_step}} & next_result);
  end

  always_ff @(posedge clk_trial) begin
    if (divisor_load) begin
      trial1 <= {2'b00, divisor};
      trial3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end else if (root_load) begin
      trial1 <= {28'b0, first_digit, 3'b001};
      trial3 <= {4'b0000, {22'b0, first_digit, 2'b00} - {24'b0, first_digit} + 26'd1, 3'b001};
    end else begin
      trial1 <= {6'b0, next_result, 3'b001};
      trial3 <= {4'b0000, next_root3, 3'b001};
    end
  end

endmodule
