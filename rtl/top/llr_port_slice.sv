// Output port slice

module llr_port_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             take;
  logic             load;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign take            = in_valid & in_ready;
  assign load            = ~out_valid | out_ready;
  assign skid_valid_next = ~load & (skid_valid | take);

  // Track the port register and the skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= ~load | skid_valid | take;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Let an empty skid entry follow the input, so its enable does not wait for out_ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Load the port register, skid entry first
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
