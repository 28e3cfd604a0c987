# ============================================================================
# flat_timing.tcl    Flat timing of trf_top and its partitions
# ============================================================================

# Run as: FLAT_SOURCE=final FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl
# FLAT_SOURCE=estimate reads the netlists and placement parasitics that
# scripts/flat_estimate.tcl writes from the placed databases. Both sources
# need the nets across the partition edges that scripts/spef_join.py joins.

proc stop {text} {
  puts "flat_timing: FAIL, $text"
  exit 1
}

foreach name {FLAT_SOURCE FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set source       $::env(FLAT_SOURCE)
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set build        [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set out_dir      $build/flat_timing/$source/$mode/$corner
file mkdir $out_dir

if {$mode ni {func shift} || $corner ni {SS TT FF} || $source ni {final estimate}} {
  stop "unknown source, mode or corner $source $mode $corner"
}

# ============================================================================
# Inputs
# ============================================================================

# Sign-off writes each level's final netlist and extracts its parasitics
# per corner. The estimate has one placement-based file per level.
if {$source eq "final"} {
  set part_netlist $build/signoff/trf_part/layout/final.v
  set top_netlist  $build/signoff/trf_top/layout/final.v
  set part_spef    $build/signoff/trf_part/parasitics/$corner.spef
  set top_spef     $build/signoff/trf_top/parasitics/$corner.spef
} else {
  set part_netlist $build/flat_timing/estimate/trf_part.v
  set top_netlist  $build/flat_timing/estimate/trf_top.v
  set part_spef    $build/flat_timing/estimate/trf_part.spef
  set top_spef     $build/flat_timing/estimate/trf_top.spef
}
set joined_spef  $build/flat_timing/$source/joined/$corner.spef
set sdc          constraints/trf_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
set sensor_lib   views/trf_sensor_[string tolower $corner].lib
foreach file [list $part_netlist $top_netlist $part_spef $top_spef $joined_spef $sdc $sensor_lib] {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
}

# ============================================================================
# Libraries of one corner
# ============================================================================

# The kit's clock gate arcs carry a when condition, so the timer passes no
# clock edge where case analysis holds SE high (shift mode) and the flops
# behind the gate go untimed. The SEQ views are read from copies without it.
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copy_dir     $out_dir/lib
file mkdir $copy_dir
suppress_msg 1212

foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  set name     asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set handle   [open $lib_dir/$name]
  set text     [read $handle]
  close $handle
  set removed  [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$removed == 0} {
    stop "no clock gate condition found in $name"
  }
  set handle   [open $copy_dir/$name w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy_dir/$name
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $sensor_lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $part_netlist
read_verilog $top_netlist
link_design trf_top

# The linker turns a module it can't find into an empty black box with a
# warning only, which would leave its paths out unseen.
set cells        [get_cells -hierarchical *]
foreach cell $cells {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
  }
}

# Each level's file holds only its own part of a net that crosses a
# partition edge, and the timer joins no network across the edge. The
# joined file is read last, so the driver of such a net finds one network
# that reaches every load.
set partitions   {u_part0 u_part1 u_part2 u_part3}
proc read_parasitics {} {
  global partitions part_spef top_spef joined_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
  read_spef $top_spef
  read_spef $joined_spef
}
read_parasitics

set handle       [open $joined_spef]
set joined_nets  [regexp -all -line {^\*D_NET } [read $handle]]
close $handle

# ============================================================================
# Constraints
# ============================================================================

# The final layout has clock trees, so the SDC counts port budgets from the
# mean arrival and clocks are propagated. The placed estimate has none.
# Note that the mean here covers the partitions' registers too, so the
# top's port paths can differ from its own sign-off run, which judges them.
if {$source eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC sets port loads after the first read of the parasitics, and a
# net keeps its reduced model until they are read again.
read_parasitics

# ============================================================================
# Annotation
# ============================================================================

# Only nets without a load may lack parasitics. A driver that misses some
# of its loads fails, within one level or across an edge, since a load left
# out of the network gets no wire delay.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set handle       [open $out_dir/annotation.rpt w]
puts $handle $annotation
close $handle

proc loads_of {name} {
  set port [get_ports -quiet $name]
  set object [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  if {[llength $object] == 0} {
    stop "annotation report names $name, which is neither a port nor a pin"
  }
  if {[llength $port]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $object]
  }
  if {[llength $net] == 0} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] - ([llength $port] ? 0 : 1)}]
}

set section      ""
set driver       ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated" && $driver ne ""} {
    stop "$driver has no parasitics to [string map {\\ {}} $load]"
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set driver [string map {\\ {}} $driver]
    if {$section eq "unannotated" && [loads_of $driver] > 0} {
      stop "$driver drives loads without parasitics"
    }
  } elseif {[string trim $line] ne ""} {
    stop "unparsed annotation line: $line"
  }
}

# ============================================================================
# Slack
# ============================================================================

# Paths that cross a partition edge in either direction
set boundary     {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] in {input output}} {
      lappend boundary $pin
    }
  }
}
if {[llength $boundary] == 0} {
  stop "no partition pins found"
}

# Worst slack and total negative slack of one side, in ps
proc slack_of {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e30 {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst 1e30
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $ends]]
}

set failures     0
set label        [expr {$source eq "final" ? "extracted" : "estimate from placement, ideal clocks"}]
foreach {side check} {max setup min hold} {
  set result [slack_of $side]
  if {$result eq ""} {
    stop "no $check paths in $mode at $corner"
  }
  lassign $result worst total count
  set across [slack_of $side -through $boundary]
  if {$across eq ""} {
    stop "no $check paths across the partition edges in $mode at $corner"
  }
  puts [format "flat_timing: %s %s %s WNS %+.1f ps TNS %.1f ps over %d endpoints, across partition edges %+.1f ps (%s, %d nets joined at an edge)" \
    $mode $corner $check $worst $total $count [lindex $across 0] $label $joined_nets]
  if {$worst < 0} {
    incr failures
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $out_dir/$check.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 20 \
    -format full_clock_expanded -digits 1 > $out_dir/${check}_boundary.rpt
}

if {$failures > 0} {
  stop "negative slack in $mode at $corner, see $out_dir"
}
puts "flat_timing: PASS, $mode $corner ($label)"
