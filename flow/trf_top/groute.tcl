# ============================================================================
# groute.tcl    Global route of the top, M2 to M7
# ============================================================================

set out_dir      $::env(TOP_BUILD)/groute
file mkdir $out_dir
set stage_input  $::env(TOP_BUILD)/cts/trf_top.odb
source flow/trf_top/corners.tcl
source flow/common/procs.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_max_transition 150 [current_design]


set block        [ord::get_db_block]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The notch and the sensor's keep-out come from the floorplan as routing
# obstructions. M1 carries only the cells' pins, so signals start on M2.
set obstructions {}
foreach obstruction [$block getObstructions] {
  dict incr obstructions [[[$obstruction getBBox] getTechLayer] getName]
}
puts "groute: routing obstructions by layer: $obstructions"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A quarter of every layer is held back, as in the partition
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

global_route -congestion_iterations 50 \
  -congestion_report_file $out_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing with routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

proc report_slack {label} {
  puts [format "groute: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "before repair"

# The routed clock wires move the three clock groups apart (at global
# route the top's registers came 130 ps later than the partitions' flops
# in run T13), so the groups are balanced again on the guides. Each step
# legalises the new buffer and routes it before timing.
source flow/trf_top/clock_groups.tcl
set clock_estimate {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_groups groute $clock_estimate
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after clock balance"

# A small miss is repaired on the routed guides, with scan_en and
# test_mode free so that the shift links keep their hold buffers. A setup
# miss beyond 150 ps is left for the tree stage, since route-level repair
# cannot recover it and stalled there (run T11).
for {set round 1} {$round <= 2} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -150.0} {
    puts "groute: setup miss too large for repair on the guides"
    break
  }
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
  repair_timing -hold -hold_margin 5 -setup_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  report_slack "after repair round $round"
}
check_placement -verbose
if {[check_supply_pins]} {
  error "groute: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

utl::teeFileBegin $out_dir/wns.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt

write_db $out_dir/trf_top.odb
write_guides $out_dir/trf_top.guide
