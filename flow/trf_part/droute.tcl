# ============================================================================
# droute.tcl    Detailed route, fill and the final database
# ============================================================================

source flow/common/corners.tcl
source flow/common/procs.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/droute
set final_dir    $build_dir/final
file mkdir $out_dir $final_dir

read_db $build_dir/groute/trf_part.odb
source flow/common/settings.tcl
read_guides $build_dir/groute/trf_part.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -output_maze $out_dir/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# The routed database is kept before fill, so that a later step never
# costs the route
write_db $out_dir/trf_part.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decap cells close every row gap, so that the wells run through
# from tap to tap. The taps stay where they are. Each flavour needs its own
# fill beside its cells (DPL-0050 otherwise).
set fill_cells   {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
if {[check_supply_pins]} {
  error "droute: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
write_db  $final_dir/trf_part.odb
write_def $final_dir/trf_part.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/trf_part.v

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------

utl::teeFileBegin $out_dir/area.rpt
report_design_area
utl::teeFileEnd

set ::clock_tree_built 1
read_sdc constraints/trf_part_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
utl::teeFileBegin $out_dir/wns.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_clock_skew -setup
report_clock_skew -hold
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt
