// ============================================================================
// icg_asap7_model.v    Model of the kit's ICGx1 clock gate
// ============================================================================

// The kit's Verilog leaves this cell out. Enable and test enable are latched
// while CLK is low, and the latched value gates the high phase.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
