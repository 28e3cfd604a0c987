# ============================================================================
# part_spef.tcl    Routed partition parasitics, one corner
# ============================================================================

source flow/common/platform.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set_thread_count $threads

set corner       $::env(CORNER)
set out_dir      $::env(HANDOFF_DIR)/spef
file mkdir $out_dir

read_db $::env(PART_ODB)

# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/trf_part_$corner.spef
puts "part_spef: $corner done"
