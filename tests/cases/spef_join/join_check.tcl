# ============================================================================
# join_check.tcl    Wire delay across the join case's partition edges
# ============================================================================

# Run as: JOIN_SPEF=joined.spef sta -no_splash -exit tests/cases/spef_join/join_check.tcl
# Without JOIN_SPEF only the two levels' own files are read.

proc stop {text} {
  puts "join_check: FAIL, $text"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set case_dir     [file dirname [info script]]
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_verilog $case_dir/join_part.v
read_verilog $case_dir/join_top.v
link_design join_top
read_sdc $case_dir/join_top.sdc

foreach instance {u_part0 u_part1} {
  read_spef -path $instance $case_dir/join_part.spef
}
read_spef $case_dir/join_top.spef
if {[info exists ::env(JOIN_SPEF)]} {
  read_spef $::env(JOIN_SPEF)
}

# ============================================================================
# Annotation
# ============================================================================

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  stop "no partially unannotated count in the annotation report"
}
if {$partial > 0} {
  stop "$partial drivers are partially unannotated"
}

# ============================================================================
# Wire delay of each edge
# ============================================================================

# One load per kind of join: a broadcast clock, a top port into a
# partition, partition to partition, and partition to top
report_checks > /dev/null
foreach {driver load} {
  clk_sink/Y         u_part0/clkbuf_0_clk/A
  in_data[0]         u_part0/data_q[0]_reg/D
  u_part0/output0/Y  u_part1/data_q[0]_reg/D
  u_part1/output0/Y  out_q[0]_reg/D
} {
  set source [get_pins -quiet $driver]
  if {[llength $source] == 0} {
    set source [sta::get_port_pin [get_ports $driver]]
  }
  set wire [expr {[get_property [get_pins $load] arrival_max_rise] - [get_property $source arrival_max_rise]}]
  puts [format "join_check: %.2f ps of wire from %s to %s" $wire $driver $load]
  if {$wire <= 0.0} {
    stop "no wire delay from $driver to $load"
  }
}
puts "join_check: PASS"
