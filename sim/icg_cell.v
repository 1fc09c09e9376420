// Behavioural model of the ASAP7 clock gate, for runs outside the sign-off tool.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
