# ============================================================================
# annotation_selftest.tcl    The annotation check must fail without read_spef
# ============================================================================

# Run as: PART_BUILD=build/trf_part CORNER=SS openroad -exit scripts/annotation_selftest.tcl
# The routed partition is extracted as in the view sessions, but the SPEF
# is not read back, which left every driver unannotated in runs P13 and
# P14. check_annotation (flow/trf_part/annotation.tcl) must then fail.
source flow/common/open.tcl
source flow/trf_part/annotation.tcl
read_db $::env(PART_BUILD)/eco/trf_part.odb
source flow/common/settings.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[catch {check_annotation selftest} message]} {
  puts "annotation-selftest: PASS, the check failed without read_spef: $message"
} else {
  puts "annotation-selftest: FAIL, the check passed without read_spef"
  exit 1
}
