// ============================================================================
// trf_sensor_model.sv    Behavioural model of the sensor
// ============================================================================

// The testbench sets the level that the model converts
/* verilator lint_off DECLFILENAME */
package trf_sensor_env;

  /* verilator lint_off UNDRIVEN */
  logic [11:0] level;
  /* verilator lint_on UNDRIVEN */

endpackage
/* verilator lint_on DECLFILENAME */

module trf_sensor (
  input  logic        sensor_clk,
  input  logic [7:0]  trim,
  output logic [11:0] code,
  output logic        code_valid
);

  logic [3:0] phase;
  logic [7:0] trim_sampled;
  logic       start;

  // Conversion phase
  // The counter has no reset. An unknown phase fails the compare below, so
  // the else branch sets it to zero at the first edge of a four-state run.
  always_ff @(posedge sensor_clk) begin
    if (phase != 4'd15) begin
      phase <= phase + 4'd1;
    end else begin
      phase <= 4'd0;
    end
  end

  assign start = (phase == 4'd15);

  // Each start samples the trim and ends the previous conversion
  always_ff @(posedge sensor_clk) begin
    code_valid <= start;
    if (start) begin
      trim_sampled <= trim;
      code         <= trf_sensor_env::level + {4'b0000, trim_sampled};
    end
  end

endmodule
