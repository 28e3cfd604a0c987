// ============================================================================
// trf_clock_gate.sv    Integrated clock gate with test enable
// ============================================================================

module trf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The kit's ICG cell is instantiated directly, so that synthesis keeps the
  // latch and gate as one cell with clock-gating timing checks.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
