# ============================================================================
# unit_sta.tcl    Unplaced setup timing of one control module
# ============================================================================

set top    $::env(UNIT_TOP)
set out    $::env(UNIT_OUT)
set libdir $::env(UNIT_LIBDIR)
set lefdir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 2

foreach group {seq SIMPLE INVBUF AO OA} {
  read_liberty $libdir/$group.lib
}
read_lef $lefdir/asap7_tech_1x_201209.lef
read_lef $lefdir/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $out/${top}.v
link_design $top

# Core clock
create_clock -name clk -period $::env(UNIT_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]

# Inputs from neighbour registers, and the top ports that reach the unit
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 80 -clock clk $inputs
foreach {port delay} {res_valid 440 ld_accept 560 st_pop 560} {
  set pins [get_ports -quiet $port]
  if {[llength $pins]} {
    set_input_delay $delay -clock clk $pins
  }
}
set_output_delay 80 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_load 2.0 [all_outputs]

# Fanout buffering on a floorplan without placement, so wires stay ideal
set_max_fanout 16 [current_design]
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design -buffer_gain 4

report_checks -path_delay max -group_path_count 1 -fields {net fanout} -digits 1 > $out/${top}_worst.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {net fanout} -digits 1 >> $out/${top}_worst.txt
report_wns -digits 1 > $out/${top}_wns.txt
report_tns -digits 1 >> $out/${top}_wns.txt
report_design_area >> $out/${top}_wns.txt
puts "instances [llength [get_cells *]]"
exit
