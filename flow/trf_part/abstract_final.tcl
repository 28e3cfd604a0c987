# ============================================================================
# abstract_final.tcl    Routed partition abstract and one-corner timing model
# ============================================================================

source flow/common/open.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/abstract_final
file mkdir $out_dir

read_db $build_dir/eco/trf_part.odb
source flow/common/settings.tcl

# No port driving cells, since write_timing_model would count the clock
# driver into every arc, and one corner a session, so that the fast view
# keeps its own clock-to-output times
set abstract_view 1
set ::clock_tree_built 1
read_sdc constraints/trf_part_func.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name trf_part_$corner -cell_name trf_part \
  $out_dir/trf_part_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/trf_part.lef
}
