# ============================================================================
# final_report.tcl    Extracted timing, clocks and power of the routed top
# ============================================================================

source flow/common/platform.tcl

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 6
}

set out_dir      $::env(TOP_BUILD)/final_report
file mkdir $out_dir
file delete {*}[glob -nocomplain $out_dir/*.rpt $out_dir/*.spef]
set summary      {}

# A missing or infinite figure stops the run, so that an incomplete report
# fails its make target.
proc finish_line {handle text} {
  global summary
  if {[regexp {Inf|NaN|[0-9]{10}} $text]} {
    error "final_report: no finite figure in '$text'"
  }
  puts "final: $text"
  puts $handle "final: $text"
  lappend summary $text
}

proc open_report {name} {
  global out_dir
  return [open $out_dir/$name w]
}

# ----------------------------------------------------------------------------
# Views of all three corners
# ----------------------------------------------------------------------------

read_db $::env(TOP_BUILD)/final/trf_top.odb

source $platform_dir/liberty_suppressions.tcl
set corners      {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set lower [string tolower $corner]
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [regsub {_ss\.lib$} $::env(SENSOR_LIB) _$lower.lib]
  read_liberty -corner $corner [regsub {_SS\.lib$} $::env(PART_LIB) _$corner.lib]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Via resistances (ohm a cut), which the kit's rules file leaves out
set cut_ohms     {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules for every corner. A session with
# several corners annotates only the first one from extract_parasitics, so
# the SPEF is written and read into each corner by name.
set spef         $out_dir/trf_top.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read once and after the parasitics, because the port budgets take their
# reference register at the mean clock arrival of that moment, and OpenSTA
# can't replace an input delay that has a reference pin.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

# The path ends of one find_timing_paths call are freed by the next one, so
# the list is used up at once and never kept. A path end read after a
# second call crashes openroad.
proc failing_endpoints {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  return [llength [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]]
}

set handle       [open_report wns.rpt]
puts $handle "Paths through the partitions rest on their Liberty views, and paths through\nu_sensor on its typical-only view, so their figures are estimates.\n"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    finish_line $handle [format "%s %s WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" \
      $corner $check $worst $total [failing_endpoints $corner $side]]
  }
}
close $handle

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Latency at the top's own register clock pins (partition and sensor pins
# and clock gates left out), midway between early and late
set clock_names  {clk sensor_clk}
set latencies    [dict create]
foreach clock $clock_names {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    error "final_report: $clock reaches no register"
  }
  dict for {pin times} $pins {
    dict for {corner time} $times {
      dict lappend latencies "$clock $corner" [sta::time_sta_ui $time]
    }
  }
}

# Skew of the launch and capture pairs, from report_clock_skew
proc clock_skews {corner side} {
  utl::teeStringBegin
  report_clock_skew -$side -scenes $corner -digits 1
  set text [utl::teeStringEnd]
  set skews [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
    } elseif {[regexp "^\\s*(-?\[0-9.\]+) $side skew$" $line -> value]} {
      dict set skews $clock $value
    }
  }
  return $skews
}

set handle       [open_report clock.rpt]
foreach corner $corners {
  set setup_skews [clock_skews $corner setup]
  set hold_skews  [clock_skews $corner hold]
  foreach clock $clock_names {
    set values [dict get $latencies "$clock $corner"]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {![dict exists $setup_skews $clock] || ![dict exists $hold_skews $clock]} {
      error "final_report: report_clock_skew gave no $clock skew at $corner"
    }
    finish_line $handle [format "%s %s latency %.1f to %.1f ps (spread %.1f), mean %.1f ps over %d registers, skew setup %.1f ps, hold %.1f ps" \
      $corner $clock $low $high [expr {$high - $low}] $mean [llength $values] \
      [dict get $setup_skews $clock] [dict get $hold_skews $clock]]
  }
}

# Slowest clock pins, the top's registers and clock gates apart from the
# partitions and the sensor
set macro_cells  [::clock_arrival::macros]
foreach corner $corners {
  set scenes [list [sta::find_scene $corner]]
  set slews  {register {} macro {}}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew   0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
    set kind [expr {[[[$pin instance] cell] name] in $macro_cells ? "macro" : "register"}]
    dict lappend slews $kind [list $slew [get_full_name $pin]]
  }
  set line "$corner clock pin slew"
  foreach kind {register macro} {
    set sorted [lsort -real -decreasing -index 0 [dict get $slews $kind]]
    if {[llength $sorted] == 0} {
      error "final_report: no $kind clock pins"
    }
    append line [format ", %ss %.1f ps at %s" $kind {*}[lindex $sorted 0]]
    dict set slews $kind $sorted
  }
  finish_line $handle $line
  foreach kind {register macro} {
    foreach entry [lrange [dict get $slews $kind] 1 4] {
      puts $handle [format "  %s %-8s %7.1f ps  %s" $corner $kind {*}$entry]
    }
  }
}
close $handle

foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> $out_dir/clock_skew.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $out_dir/clock_skew.rpt
  report_clock_latency -scenes $corner -digits 1 >> $out_dir/clock_latency.rpt
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# Count the violators of one limit at one corner. Every line of the
# report must be a heading, a rule or a violator.
proc limit_violators {corner check} {
  global out_dir
  utl::teeStringBegin
  report_check_types -$check -violators -scenes $corner -max_count 100000 -digits 1
  set text [utl::teeStringEnd]
  set handle [open $out_dir/${check}_$corner.rpt w]
  puts -nonewline $handle $text
  close $handle
  set count 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line]} {
      incr count
    } elseif {$line ni {"" "max slew" "max capacitance"} &&
              ![regexp {^Pin\s+Limit\s+} $line] && ![regexp {^-+$} $line]} {
      error "final_report: unparsed $check line at $corner: $line"
    }
  }
  return $count
}

set handle       [open_report electrical.rpt]
foreach corner $corners {
  finish_line $handle [format "%s max slew %d violators, max capacitance %d violators" \
    $corner [limit_violators $corner max_slew] [limit_violators $corner max_capacitance]]
}
close $handle

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Top-level cells only at TT and the default activity. The partition and
# sensor views carry no power tables, so this is an estimate.
set handle       [open_report power.rpt]
set power        [lrange [sta::design_power [sta::find_scene TT]] 0 3]
lassign $power internal switching leakage total
if {$total <= 0} {
  error "final_report: no power at TT"
}
finish_line $handle [format "TT power of the top-level cells %.2f mW (internal %.2f, switching %.2f, leakage %.3f), default activity" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
close $handle
report_power -scene TT -digits 4 >> $out_dir/power.rpt

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------

set expected     [expr {[llength $corners] * (2 + [llength $clock_names] + 1 + 1) + 1}]
if {[llength $summary] != $expected} {
  error "final_report: [llength $summary] summary lines, $expected expected"
}
puts "final: report complete, $expected figures in $out_dir"
