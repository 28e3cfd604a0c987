// ============================================================================
// trf_bank_tb.sv    Bench runs with a check of every bank read
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Macro read counter
// ============================================================================

package trf_bank_probe_pkg;
  int reads;
endpackage

module trf_bank_probe (
  input logic rclk,
  input logic ren_in
);

  always @(posedge rclk)
    if (ren_in !== 1'b0)
      trf_bank_probe_pkg::reads++;

endmodule

// ============================================================================
// Bench
// ============================================================================

module trf_bank_tb;

  localparam int BANK_MACROS = 4;

  trf_tb bench ();

  // The probe is bound by module name, because the macro instances lose their
  // generate scopes when the partition is flattened for mutants.
  bind fakeregfile_64x64 trf_bank_probe probe (.rclk(rclk), .ren_in(ren_in));

  // Rows that a registered command reads from the banks. A zero read takes no
  // bank, and a command registered in reset reads nothing.
  function automatic int bank_reads(logic rst_n, logic rd_a_en, logic rd_a_zero,
                                    logic rd_b_en, logic rd_b_zero, logic cp_en);
    if (rst_n !== 1'b1)
      return 0;
    return int'(rd_a_en && !rd_a_zero) + int'(rd_b_en && !rd_b_zero) + int'(cp_en);
  endfunction

  int     registered;
  int     due;
  bit     known;
  bit     checking;
  longint checked_edges;

  initial begin
    registered    = 0;
    due           = 0;
    known         = 0;
    checking      = 0;
    checked_edges = 0;
    trf_bank_probe_pkg::reads = 0;
  end

  // Command registered at this edge, read from the macros at the next
  always @(posedge bench.clk) begin
    due      = registered;
    checking = known;
    registered = BANK_MACROS * (
      bank_reads(bench.dut.u_part0.rst_n, bench.dut.u_part0.cmd_rd_a_en, bench.dut.u_part0.cmd_rd_a_zero,
                 bench.dut.u_part0.cmd_rd_b_en, bench.dut.u_part0.cmd_rd_b_zero, bench.dut.u_part0.cmd_cp_en) +
      bank_reads(bench.dut.u_part1.rst_n, bench.dut.u_part1.cmd_rd_a_en, bench.dut.u_part1.cmd_rd_a_zero,
                 bench.dut.u_part1.cmd_rd_b_en, bench.dut.u_part1.cmd_rd_b_zero, bench.dut.u_part1.cmd_cp_en) +
      bank_reads(bench.dut.u_part2.rst_n, bench.dut.u_part2.cmd_rd_a_en, bench.dut.u_part2.cmd_rd_a_zero,
                 bench.dut.u_part2.cmd_rd_b_en, bench.dut.u_part2.cmd_rd_b_zero, bench.dut.u_part2.cmd_cp_en) +
      bank_reads(bench.dut.u_part3.rst_n, bench.dut.u_part3.cmd_rd_a_en, bench.dut.u_part3.cmd_rd_a_zero,
                 bench.dut.u_part3.cmd_rd_b_en, bench.dut.u_part3.cmd_rd_b_zero, bench.dut.u_part3.cmd_cp_en));

    // Register state is known from the first edge in reset
    if (bench.dut.u_part0.rst_n !== 1'b1)
      known = 1;
  end

  // Probes count at the edge, so the total is complete by the falling edge
  always @(negedge bench.clk) begin
    if (checking) begin
      checked_edges++;
      if (trf_bank_probe_pkg::reads != due)
        bench.fail($sformatf("%0d macro read enables at the last edge, %0d expected from the partitions' commands",
                             trf_bank_probe_pkg::reads, due));
    end
    trf_bank_probe_pkg::reads = 0;
  end

  final
    if (checked_edges == 0)
      $error("no edge was checked for bank reads");

endmodule
