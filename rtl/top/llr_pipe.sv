// Register stages

module llr_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1,
  parameter bit RESET  = 1'b0
) (
  // A wire stage needs no clock and a plain stage no reset.
  // verilator lint_off UNUSEDSIGNAL
  input  logic             clk,
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (STAGES == 0) begin : g_wire
    assign out = in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [STAGES];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic [WIDTH-1:0] previous;

      if (s == 0) begin : g_first
        assign previous = in;
      end else begin : g_next
        assign previous = stage[s-1];
      end

      if (RESET) begin : g_reset
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            stage[s] <= '0;
          end else begin
            stage[s] <= previous;
          end
        end
      end else begin : g_plain
        always_ff @(posedge clk) begin
          stage[s] <= previous;
        end
      end
    end

    assign out = stage[STAGES-1];
  end

endmodule
