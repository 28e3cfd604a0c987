# ============================================================================
# groute.tcl    Global route of the partition, M2 to M6
# ============================================================================

source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/hold_repair.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/groute
file mkdir $out_dir

read_db $build_dir/cts/trf_part.odb
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/trf_part_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A quarter of every layer is held back, as in the placement probes, which
# left room for the detailed router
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

# A small miss is repaired on the routed guides, with scan_en free so that
# the shift links keep their hold buffers. The rerouted clock nets can move
# hold again, so the repair runs up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -setup -setup_margin 15
  repair_hold -hold_margin 5 -setup_margin 5
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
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

write_db $out_dir/trf_part.odb
write_guides $out_dir/trf_part.guide
