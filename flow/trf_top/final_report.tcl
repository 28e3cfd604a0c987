# ============================================================================
# final_report.tcl    Timing and clocks of the routed top, extracted
# ============================================================================

set out_dir      $::env(TOP_BUILD)/final_report
file mkdir $out_dir
set stage_input  $::env(TOP_BUILD)/final/trf_top.odb
source flow/trf_top/corners.tcl
source flow/common/settings.tcl
# The kit has one set of extraction rules for every corner. The SDC is
# read after extraction, because its port budgets take their reference
# register at the mean clock arrival of that moment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [sta::time_sta_ui [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [sta::time_sta_ui [get_property $path slack]]}]
  }
  return [list $worst $total [llength $paths]]
}

utl::teeFileBegin $out_dir/wns.rpt
foreach corner $corners {
  foreach side {max min} {
    lassign [corner_slack $corner $side] worst total count
    puts [format "final: %s %s worst %.1f ps, total %.1f ps over %d endpoints" \
      $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
  }
}
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Slowest slew at a register clock pin, at each corner
utl::teeFileBegin $out_dir/clock.rpt
foreach corner $corners {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [sta::time_sta_ui [get_property -object_type pin $pin slew_max]]
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "final: %s mean top flop arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
puts [format "final: slowest register clock pin slew %.1f ps (worst corner)" $worst]
utl::teeFileEnd

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt
