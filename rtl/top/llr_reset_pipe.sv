// Reset pipeline

module llr_reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES:0] chain;

  assign chain[0] = rst_n_in;

  // Bypass every stage in test so that the tester drives reset straight from the pin.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage;

    always_ff @(posedge clk) begin
      stage <= chain[s];
    end

    assign chain[s+1] = test_mode ? chain[s] : stage;
  end

  assign rst_n_out = chain[STAGES];

endmodule
