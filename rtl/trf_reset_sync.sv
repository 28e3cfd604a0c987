// ============================================================================
// trf_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module trf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1;

  // Asynchronous clear, so the output falls with rst_n before any edge. This
  // is the only such flop pair in the design and it stays out of scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1     <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage1     <= 1'b1;
      rst_sync_n <= stage1;
    end
  end

endmodule
