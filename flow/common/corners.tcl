# ============================================================================
# corners.tcl    Read the kit's views at the slow and fast corners
# ============================================================================

source flow/common/platform.tcl

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 6
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views of both corners
# ----------------------------------------------------------------------------

# Repair after the tree sees setup at SS and hold at FF in one session. The
# register file's one typical view serves both.
source $platform_dir/liberty_suppressions.tcl
set corners      {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
