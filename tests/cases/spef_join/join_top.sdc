# ============================================================================
# join_top.sdc    Clock and ports of the SPEF join case
# ============================================================================

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports in_data*]
set_output_delay 100 -clock clk [get_ports out_data*]
set_propagated_clock [all_clocks]
