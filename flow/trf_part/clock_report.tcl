# ============================================================================
# clock_report.tcl    Clock arrivals of the routed partition, one corner
# ============================================================================

source flow/common/open.tcl
source flow/trf_part/annotation.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/clock_report
file mkdir $out_dir

read_db $build_dir/eco/trf_part.odb
source flow/common/settings.tcl
# No port driving cells, as for the views the top is timed with, so the
# insertion starts at the clk pin that the top's trunk drives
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
check_annotation clock_report
report_worst_slack -max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set flops        {}
set macros       {}
set slews        {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pin [get_pins [$inst getName]/CLK]
    lappend flops [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      set pin [get_pins [$inst getName]/$name]
      lappend macros [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max_rise]
    }
  }
}
lassign [summary $flops] flop_min flop_mean flop_max
lassign [summary $macros] macro_min macro_mean macro_max

set report [open $out_dir/clock_$corner.rpt w]
puts $report [format "corner %s flops %d insertion %.1f min %.1f max %.1f skew %.1f ps" \
  $corner [llength $flops] $flop_mean $flop_min $flop_max [expr {$flop_max - $flop_min}]]
puts $report [format "corner %s macros lead the flop mean by %.1f to %.1f ps" \
  $corner [expr {$flop_mean - $macro_max}] [expr {$flop_mean - $macro_min}]]
puts $report [format "corner %s worst clock pin slew %.1f ps" $corner [tcl::mathfunc::max {*}$slews]]
close $report
