# ============================================================================
# groute.tcl    Global route of the top, M2 to M7
# ============================================================================

set out_dir      $::env(TOP_BUILD)/groute
file mkdir $out_dir
set stage_input  $::env(TOP_BUILD)/cts/trf_top.odb
source flow/trf_top/corners.tcl
source flow/common/procs.tcl
source flow/common/settings.tcl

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

# The global route takes its clock nets from the timer, so the SDC is read
# before it. Without it the route found no clock net (GRT-0019), the clock
# layers M4 to M7 never applied, and the partitions' trunk ran partly on M3
# and M4 (run T15). It is read again below, on the routed parasitics.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The clock tree's inner nets take twice the spacing on M4 to M7
# (flow/trf_top/clock_ndr.tcl), so that the eco route leaves their delay
# where the detailed route put it
source flow/trf_top/clock_ndr.tcl
assign_clock_ndr $block groute

# A quarter of every layer is held back, as in the partition
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# The layers are assigned by resistance on the tenth of the nets with the
# least slack, on the placement estimate, as in the eco route
# (flow/trf_top/eco_route.tcl). In run T28 the eco route's plain
# assignment left the row port's load enable of column 3 on 147 um of M2
# (310 ps of slew at the clock gate's ENA, setup -57.6 ps at SS), where
# this stage had put it on M6; with these options a trial global route of
# T28's eco placement put it on M6 again, with no overflow.
estimate_parasitics -placement
global_route -congestion_iterations 50 -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $out_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing with routed parasitics
# ----------------------------------------------------------------------------

# The SDC is read again once the routed parasitics stand, since its port budgets
# take their reference register at the mean clock arrival of that moment
# (read before the route, the reference sat 110 ps after the routed mean)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_max_transition 150 [current_design]

proc report_slack {label} {
  puts [format "groute: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "before repair"

# Setup is repaired on the routed guides first, with scan_en and test_mode
# free, since repair_timing stopped (EST-0104) in a second incremental
# route after the clock balance that this stage made up to run T28.
# Hold is not: on these parasitics repair_timing -hold spent ten minutes in
# its first iteration over 1,266 endpoints (run T13), so the hold misses
# that the route leaves are read at sign-off. A setup miss beyond 150 ps is
# left for the tree stage, since route-level repair stalled there (T11).
if {[sta::worst_slack_cmd max] < 0 && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= -150.0} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  report_slack "after repair"
}

# The group means on the guides are shown, not balanced. Balancing on them
# put a delay buffer of 38.7 ps at SS ahead of the partitions' clock in run
# T28, which the eco round took out again on the extraction: the guides read
# the gated registers at 733.4 ps at SS, and the extraction at 637.0. The
# tree stage's balance on the placement estimate stands until the eco
# round, which balances on the extraction (flow/trf_top/eco_extract.tcl).
source flow/trf_top/clock_groups.tcl
set gated_flops  [find_gated_flops]
show "groute, routed" [group_means]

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
