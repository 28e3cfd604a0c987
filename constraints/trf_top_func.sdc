# ============================================================================
# trf_top_func.sdc    Top-level constraints, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Sensor clock
# ============================================================================

create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 35 [get_clocks sensor_clk]
set_clock_uncertainty -hold  8  [get_clocks sensor_clk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test bypasses off.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's register file macro has a typical view only. It appears at this
# level only in flat timing, where it takes 10% in place of 5%.
set typical_only [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# The sensor's SS, TT and FF views carry the same arcs, so sign-off takes
# it as typical-only, and it gets 10% as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */trf_sensor]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */trf_sensor]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Operations (commit)
# ============================================================================

set op_inputs  [get_ports {op_valid op_data[*]}]
set op_outputs [get_ports op_ready]
set_input_delay  {*}$outside -max 450 $op_inputs
set_input_delay  {*}$outside -min 0   $op_inputs
set_output_delay {*}$outside -max 450 $op_outputs
set_output_delay {*}$outside -min 0   $op_outputs

# ============================================================================
# Register port
# ============================================================================

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside -max 550 $reg_inputs
set_input_delay  {*}$outside -min 0   $reg_inputs
set_output_delay {*}$outside -max 550 $reg_outputs
set_output_delay {*}$outside -min 0   $reg_outputs

# ============================================================================
# Load and store rows (L1 data cache)
# ============================================================================

set row_inputs  [get_ports {ld_valid ld_data[*] st_ready}]
set row_outputs [get_ports {ld_ready st_valid st_data[*]}]
set_input_delay  {*}$outside -max 500 $row_inputs
set_input_delay  {*}$outside -min 0   $row_inputs
set_output_delay {*}$outside -max 500 $row_outputs
set_output_delay {*}$outside -min 0   $row_outputs

# ============================================================================
# Operand and result rows (matrix engine)
# ============================================================================

set engine_outputs [get_ports {opnd_valid opnd_a_data[*] opnd_b_data[*] eng_throttle}]
set_output_delay {*}$outside -max 390 $engine_outputs
set_output_delay {*}$outside -min 0   $engine_outputs

set result_inputs  [get_ports {res_valid res_data[*]}]
set result_outputs [get_ports res_ready]
set_input_delay  {*}$outside -max 440 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 440 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# ============================================================================
# Scan
# ============================================================================

# Scan ports carry no data while scan_en is held low. They keep a short
# outside budget here, since the chains from the east partitions cross the
# die to the west edge, and the shift mode times the chains themselves.
# Chain 19 holds sensor_clk flops and is timed against that clock, as in
# the shift mode.
set clk_scan_inputs     {}
set clk_scan_outputs    {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set sensor_scan_inputs  [get_ports {scan_in[19]}]
set sensor_scan_outputs [get_ports {scan_out[19]}]
set sensor_outside      [at_mean_arrival sensor_clk]

set_input_delay  {*}$outside -max 100 $clk_scan_inputs
set_input_delay  {*}$outside -min 0   $clk_scan_inputs
set_output_delay {*}$outside -max 100 $clk_scan_outputs
set_output_delay {*}$outside -min 0   $clk_scan_outputs

set_input_delay  {*}$sensor_outside -max 100 $sensor_scan_inputs
set_input_delay  {*}$sensor_outside -min 0   $sensor_scan_inputs
set_output_delay {*}$sensor_outside -max 100 $sensor_scan_outputs
set_output_delay {*}$sensor_outside -min 0   $sensor_scan_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous. It is asserted without a clock and released through
# trf_reset_sync, so its wire is bounded by one core period and has no hold.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sensor_rst_n is asynchronous, as rst_n, and released on sensor_clk.
set_max_delay 1111 -ignore_clock_latency -from [get_ports sensor_rst_n]
set_false_path -hold -from [get_ports sensor_rst_n]

# ============================================================================
# Sensor crossings
# ============================================================================

# clk and sensor_clk are asynchronous. Trim and code cross under handshakes
# and the sensor's reset state through trf_sync, so every crossing wire is
# bounded by one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]

# The same bound holds from the sensor domain into the core domain.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
