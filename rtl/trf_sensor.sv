// ============================================================================
// trf_sensor.sv    Sensor black box, ports only
// ============================================================================

(* blackbox *)
module trf_sensor (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sensor_clk,
  input  logic [7:0]  trim,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  output logic [11:0] code,
  output logic        code_valid
  /* verilator lint_on UNDRIVEN */
);

endmodule
