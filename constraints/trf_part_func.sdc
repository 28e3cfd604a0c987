# ============================================================================
# trf_part_func.sdc    Bank partition, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it takes 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every port is driven and loaded by a BUFx4 of the top. The abstract is
# written with no driving cell, because write_timing_model would count the
# clock driver into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command broadcast and synchronized reset from the spine
set_input_delay  {*}$outside -max 611 [get_ports {cmd_* rst_n}]
set_input_delay  {*}$outside -min 20  [get_ports {cmd_* rst_n}]

# Load and store rows from the notch
set_input_delay  {*}$outside -max 611 [get_ports {ld_push ld_data[*] st_pop}]
set_input_delay  {*}$outside -min 35  [get_ports {ld_push ld_data[*] st_pop}]
set_output_delay {*}$outside -max 611 [get_ports {st_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {st_data[*]}]

# Operand and result rows at the south edge
set_output_delay {*}$outside -max 420 [get_ports {opnd_a_data[*] opnd_b_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {opnd_a_data[*] opnd_b_data[*]}]
set_input_delay  {*}$outside -max 470 [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$outside -min 15  [get_ports {res_valid res_data[*]}]

# Scan chains, idle in this mode but timed like the broadcast
set_input_delay  {*}$outside -max 611 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 20  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 611 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
