// stands in for the ASAP7 ICGx1_ASAP7_75t_L cell in these benches and proofs
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while CLK is low, also at time zero
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
