# ============================================================================
# open.tcl    Read the kit's views into an OpenROAD session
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
# Timing views of one corner
# ----------------------------------------------------------------------------

# Standard cells go first, so that the SDC is read in their ps and fF.
# The kit's timing groups on output pins draw one warning each (STA-1212).
source $platform_dir/liberty_suppressions.tcl
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner SS
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
