# ============================================================================
# place.tcl    Timing-driven placement of the partition
# ============================================================================

source flow/common/open.tcl
source flow/common/procs.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/place
file mkdir $out_dir

read_db $build_dir/pdn/trf_part.odb
source flow/common/settings.tcl
read_sdc constraints/trf_part_func.sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60

# ----------------------------------------------------------------------------
# Ties and electrical repair
# ----------------------------------------------------------------------------

# Scan inputs share one tie-low cell until the chains are stitched. Each
# 10 um square of flops gets a tie of its own.
set block        [ord::get_db_block]
set dbu          [[[ord::get_db] getTech] getDbUnitsPerMicron]
set bin          [expr {10 * $dbu}]
set groups       {}
foreach iterm [[$block findNet scan_si_low] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [expr {$x / $bin}],[expr {$y / $bin}] $iterm
}
split_ties $groups $tie_lo_cell scan_si_tie

# repair_design leaves nets under case analysis alone, which would leave
# scan_en unbuffered on 4,700 SE pins. The case analysis is lifted for the
# repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Ties and repair buffers join the supply nets
global_connect
if {[check_supply_pins]} {
  error "place: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/wns.rpt
report_tns -digits 1 >> $out_dir/wns.rpt
report_worst_slack -min -digits 1 >> $out_dir/wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
utl::teeFileBegin $out_dir/area.rpt
report_design_area
utl::teeFileEnd

write_db $out_dir/trf_part.odb
