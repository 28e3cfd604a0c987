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

# The views name the slow corner. Another corner (CORNER=TT or FF) reads
# the files of the same names with that corner's tag.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lower  [string tolower $corner]
set part_lib   [regsub {_SS\.lib$} $::env(PART_LIB) _$corner.lib]
set sensor_lib [regsub {_ss\.lib$} $::env(SENSOR_LIB) _$lower.lib]

# The kit's timing groups on output pins draw one warning each (STA-1212).
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sensor_lib

# The partition's views come from its routed database and carry its clock
# tree. Until the top's tree is built, a run-time copy without the tree's
# path groups is read, so the partition pins are timed at the ideal clock.
set handle [open $part_lib]
set part_view [read $handle]
close $handle
set tree_path {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (?:min|max)_clock_tree_path;\n *cell_rise\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n *cell_fall\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n *\}}
regsub -all $tree_path $part_view {} part_view
file mkdir $::env(TOP_BUILD)/views
set ideal_view $::env(TOP_BUILD)/views/[file rootname [file tail $part_lib]]_ideal.lib
set handle [open $ideal_view w]
puts -nonewline $handle $part_view
close $handle
read_liberty $ideal_view
