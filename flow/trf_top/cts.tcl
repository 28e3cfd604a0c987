# ============================================================================
# cts.tcl    Top clock trees and repair at two corners
# ============================================================================

set out_dir      $::env(TOP_BUILD)/cts
file mkdir $out_dir
set stage_input  $::env(TOP_BUILD)/scan_stitch/trf_top.odb
source flow/trf_top/corners.tcl
source flow/common/procs.tcl
source flow/common/settings.tcl
read_sdc $::env(TOP_SDC)

set block        [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The four partitions go on a trunk of their own from the west-edge port,
# and the tree builder delays the register trees against it by the
# partitions' clock tree path, so that their flops land with the top's.
# Feeding them from the register tree instead left the east pair 37 to
# 398 ps late, since its nets near them arrive after the partition's own
# tree would need (run T11). The builder's dummy loads are off, because
# its cell (CKINVDCx20) has no physical view in the LVT library (CTS-0118).
# sensor_clk gets a small tree of its own.
set_wire_rc -clock -layer M5

set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $out_dir/tree.odb

# Partition flops see their clk pin's arrival plus the view's clock tree
# path, taken here from the settings that made the view's copy
set inside       [expr {[info exists ::env(PART_INSERTION_SS)] ? $::env(PART_INSERTION_SS) : 0.0}]
proc arrival_report {label} {
  global corners inside
  foreach corner $corners {
    puts [format "cts: %s, mean top flop arrival %.1f ps at %s" $label [mean_clock_arrival clk $corner] $corner]
  }
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    puts [format "cts: %s, %s flops at %.1f ps at SS" $label $part \
      [expr {[get_property [get_pins $part/clk] arrival_max_rise] + $inside}]]
  }
}
arrival_report "tree built"
report_clock_latency -include_internal_latency -scenes SS
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets now count from the top flops' mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# As in placement, the session holds slews to 150 ps and cuts wires at
# 100 um, because the partition views give their pins no slew limit.
# scan_en and test_mode are left free, so that the scan links get hold
# buffers as well as the functional paths.
set_max_transition 150 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]

# The functional SDC gives the scan ports the shift mode's 3,000 ps, which
# no clk path of 1,111 ps can meet once scan_en is free (-2,926 ps at
# scan_in[19], which stalled repair_timing). The chains are timed in the
# shift mode, so the repair session drops the scan ports.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
repair_design -max_wire_length 100

# Setup is not repaired here. repair_timing stayed in its first pass for
# six minutes, bounded or not, on -358 ps at the load gates' enables, whose
# clock pins lead the gated flops by 140 to 220 ps (run T11).

# At 10% of the cells hold repair stopped at its buffer limit (RSZ-0060)
# with -91 ps left, mostly on scan links between branches of the deep
# tree. The limit is that of the partition, and a miss left over is
# reported rather than fatal.
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 30} message]} {
  puts "cts: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
if {[check_supply_pins]} {
  error "cts: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
arrival_report "after repair"

utl::teeFileBegin $out_dir/clock.rpt
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
utl::teeFileEnd

utl::teeFileBegin $out_dir/wns.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
utl::teeFileEnd
puts [format "cts: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db $out_dir/trf_top.odb
