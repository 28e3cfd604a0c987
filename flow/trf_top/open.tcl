# ============================================================================
# open.tcl    Kit, partition and sensor views for a top session
# ============================================================================

source flow/common/platform.tcl

# The top routes one layer above the partitions.
set max_route_layer M7

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 4
}

# ----------------------------------------------------------------------------
# Physical views, or the previous stage's database
# ----------------------------------------------------------------------------

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(PART_LEF)
  read_lef $::env(SENSOR_LEF)
}

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------

# The kit's timing groups on output pins draw one warning each (STA-1212).
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $::env(PART_LIB)
read_liberty $::env(SENSOR_LIB)
