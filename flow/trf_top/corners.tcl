# ============================================================================
# corners.tcl    Top database and views at the slow and fast corners
# ============================================================================

source flow/common/platform.tcl

# The top routes one layer above the partitions.
set max_route_layer M7

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 6
}

read_db $stage_input

# ----------------------------------------------------------------------------
# Timing views of both corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session
source $platform_dir/liberty_suppressions.tcl
set corners      {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set lower [string tolower $corner]
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [regsub {_ss\.lib$} $::env(SENSOR_LIB) _$lower.lib]
  read_liberty -corner $corner [regsub {_SS\.lib$} $::env(PART_LIB) _$corner.lib]
}
