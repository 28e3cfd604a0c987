# ============================================================================
# abstract_final.tcl    Routed partition abstract and one-corner timing model
# ============================================================================

source flow/common/open.tcl
source flow/trf_part/annotation.tcl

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

# The extraction is written and read back: extract_parasitics alone left
# every driver unannotated in this session, so that the views of runs P13
# and P14 carried no wire (an input buffer's net read 1.0 fF, against 9.3 fF
# in sign-off's extraction)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/trf_part_$corner.spef
read_spef $out_dir/trf_part_$corner.spef
check_annotation abstract_final

write_timing_model -library_name trf_part_$corner -cell_name trf_part \
  $out_dir/trf_part_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/trf_part.lef
}
