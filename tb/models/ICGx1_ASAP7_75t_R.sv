// Simulation model of ICGx1_ASAP7_75t_R

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
