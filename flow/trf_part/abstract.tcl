# ============================================================================
# abstract.tcl    Partition LEF abstract and one-corner timing model
# ============================================================================

source flow/common/open.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/abstract
file mkdir $out_dir

read_db $build_dir/place/trf_part.odb
source flow/common/settings.tcl

# The view is written with no port driving cells, and with this session's
# corner alone, so that a fast view keeps its own clock-to-output times.
set abstract_view 1
read_sdc constraints/trf_part_func.sdc
estimate_parasitics -placement

write_timing_model -library_name trf_part_$corner -cell_name trf_part \
  $out_dir/trf_part_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/trf_part.lef
}
