# ============================================================================
# top_views.tcl    Top timing model and parasitics, one corner
# ============================================================================

source flow/common/platform.tcl
source flow/trf_part/annotation.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set_thread_count $threads

set corner       $::env(CORNER)
set lower        [string tolower $corner]
set out_dir      $::env(HANDOFF_DIR)
set work_dir     $::env(HANDOFF_WORK)
file mkdir $out_dir/lib $out_dir/spef $work_dir

read_db $::env(TOP_ODB)

# ----------------------------------------------------------------------------
# Timing views of this corner
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(SENSOR_VIEWS)/trf_sensor_$lower.lib
read_liberty $::env(PART_VIEWS)/trf_part_$corner.lib

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/spef/trf_top_$corner.spef
# Read back, since extract_parasitics alone left every driver unannotated
# in the partition's view sessions, and the model then carried no wire
read_spef $out_dir/spef/trf_top_$corner.spef
check_annotation top_views

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written from a run-time copy of the SDC without its port
# driving cells, since write_timing_model would count the driver's delay
# into every arc. The SDC is read after extraction, because its port
# budgets take their reference register at the mean clock arrival.
set handle [open $::env(TOP_SDC)]
set sdc    [split [read $handle] "\n"]
close $handle
set kept   {}
foreach line $sdc {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} [string trimright $line]]} {
      error "top_views: continued set_driving_cell line in $::env(TOP_SDC)"
    }
    continue
  }
  lappend kept $line
}
set sdc_copy $work_dir/[file rootname [file tail $::env(TOP_SDC)]]_undriven.sdc
set handle   [open $sdc_copy w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "top_views: [expr {[llength $sdc] - [llength $kept]}] set_driving_cell lines left out of $sdc_copy"

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# The model's arcs start at the clock pins, and the SDC budgets start at the
# mean register arrival. The mean of every clock is written beside the model,
# so that its arcs can be judged against those budgets.
set unit     [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set arrivals $out_dir/lib/trf_top_$corner.clock
set handle   [open $arrivals w]
puts $handle "# trf_top $corner mean register clock arrival, propagated on extracted parasitics"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts $handle [format "%-12s %9.3f %s" $name $mean $unit]
  puts [format "top_views: %s mean %s register arrival %.1f %s" $corner $name $mean $unit]
}
close $handle

write_timing_model -library_name trf_top_$corner -cell_name trf_top \
  $out_dir/lib/trf_top_$corner.lib
puts "top_views: $corner done"
