// Behavioural model of the ASAP7 LVT integrated clock gate, for simulators that are not given the kit's cells.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while the clock is low, so the enable cannot change during the high phase
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
