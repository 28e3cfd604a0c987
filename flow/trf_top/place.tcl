# ============================================================================
# place.tcl    Timing-driven placement, port buffers, repair, legalization
# ============================================================================

set out_dir $::env(TOP_BUILD)/place
file mkdir $out_dir
set stage_input $::env(TOP_BUILD)/floorplan/trf_top.odb
source flow/trf_top/open.tcl
source flow/common/settings.tcl
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]

# ============================================================================
# Global placement
# ============================================================================

# The top is sparse outside the spine, so the density target is what keeps
# each unit's cells close to its pins.
global_placement -timing_driven -density 0.60

# ============================================================================
# Port buffers and repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_cell
repair_design

# repair_design leaves the wide enables and the rows that cross the die
# as long chains of lightly sized buffers, so setup is repaired once here.
estimate_parasitics -placement
repair_timing -setup

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports at SS
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $out_dir/wns.rpt w]
puts $report [format "place: cells %d, cell area %.1f um2" $cells $area]
puts $report [format "place: wns %.1f ps, tns %.1f ps, worst hold %.1f ps (SS, estimated wires)" $wns $tns $whs]
close $report
puts [format "place: cells %d, cell area %.1f um2" $cells $area]
puts [format "place: wns %.1f ps, tns %.1f ps, worst hold %.1f ps (SS, estimated wires)" $wns $tns $whs]

write_db $out_dir/trf_top.odb
