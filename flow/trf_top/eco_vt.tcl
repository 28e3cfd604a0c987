# ============================================================================
# eco_vt.tcl    Threshold swaps on the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

# The last misses after the last eco round are mended by swapping the
# threshold flavour of cells on their paths. The LVT and RVT layouts of a
# cell differ only in their implant layers, so a swap keeps every pin and
# wire, and the routed database needs neither placement nor routing. Hold
# paths take RVT cells where setup keeps its margin, setup paths LVT cells
# where hold keeps its own.

# The source and the extraction are those of eco round 3 (eco_round.tcl),
# or a database, an extraction folder and an output folder named by hand
set ::env(ECO_ROUND) 3
source flow/trf_top/eco_round.tcl
set source_db    [expr {[info exists ::env(VT_SOURCE)] ? $::env(VT_SOURCE) : $eco_source}]
set spef_dir     [expr {[info exists ::env(VT_SPEF_DIR)] ? $::env(VT_SPEF_DIR) : $eco_extract_dir}]
set out_dir      [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : $eco_result_dir}]
file mkdir $out_dir
set hold_margin  [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 3}]
# Setup keeps 10 ps at the top alone, since flat timing reads the paths
# into the partitions worse: run T29's res_valid to u_part0's result stage
# clock gate met at the top and read -1.9 ps flat at SS
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 10}]
# A swap to RVT costs up to about 10 ps of setup at SS
set guard        15

# ----------------------------------------------------------------------------
# Views and parasitics of all three corners
# ----------------------------------------------------------------------------

read_db $source_db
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
proc read_extraction {} {
  foreach corner $::corners {
    set spef $::spef_dir/$corner.spef
    if {![file exists $spef]} {
      set spef $::spef_dir/trf_top.spef
    }
    read_spef -corner $corner $spef
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block        [ord::get_db_block]
proc worst {min_max} {
  set line ""
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    append line [format " %s %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
  }
  return $line
}
proc report_state {label} {
  puts "eco_vt: $label setup[worst max] hold[worst min]"
}

# scan_en and test_mode are left free, so that the shift links count too
unset_case_analysis [get_ports {scan_en test_mode}]
report_state "before (func and shift)"

# The swaps read the partitions' paths with the margin for their views'
# missing derates (part_margin.tcl, DR-50); the reports after them do not
source flow/trf_top/part_margin.tcl
part_margin_setup
set_clock_uncertainty -hold [expr {8 + $part_hold_margin}] [part_clock_pins]
report_state "with the partition margins (func and shift)"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A cell's twin in the other flavour
proc twin {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt] || $vt eq $flavour} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$stem$flavour] 0]
}
# Worst slack through any pin of a cell (ps)
proc cell_slack {inst min_max} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# The cells of a path's data part, from its endpoint back to the launching
# register, without the endpoint's own cell
proc path_cells {path_end} {
  set cells {}
  set pins  [[$path_end path] pins]
  set end   [[lindex $pins 0] instance]
  foreach pin $pins {
    # An output port ends the path; an input port starts it
    if {[$pin is_top_level_port]} {
      if {$pin eq [lindex $pins 0]} continue
      break
    }
    if {[$pin instance] eq $end} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
    if {[get_property $pin is_register_clock]} break
  }
  return $cells
}

set swaps        [dict create]
set log          [open $out_dir/swaps.txt w]
proc swap {inst flavour reason} {
  global swaps log
  set target [twin $inst $flavour]
  set from   [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] $target
  dict set swaps [$inst getName] [[$inst getMaster] getName]
  puts $log "[$inst getName] $from [[$inst getMaster] getName] $reason"
}

# Each pass takes the worst failing endpoints, and on each path the first
# cell from the endpoint whose swap the other check can afford. A swap
# frees the paths found before it and leaves the nets on the cell without
# their extracted parasitics, which set setup 1.6 ns wrong in this session
# (a fresh session read the same swaps at +4.8 ps). So each pass chooses its
# swaps on the timing as it stands, makes them all, and reads the
# extraction again.
proc failing {min_max margin} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay $min_max -group_path_count 400 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend found [format %.1f [sta::time_sta_ui [$path_end slack]]] [path_cells $path_end] \
      [get_full_name [$path_end pin]]
  }
  return $found
}
for {set pass 0} {$pass < 8} {incr pass} {
  set plan [dict create]
  foreach {slack cells end} [failing min $hold_margin] {
    foreach name $cells {
      set inst [$block findInst $name]
      if {[twin $inst R] eq "" || [dict exists $swaps $name] || [dict exists $plan $name]} continue
      if {[cell_slack $inst max] < $setup_margin + $guard} continue
      dict set plan $name [list R "hold $slack ps"]
      break
    }
  }
  foreach {slack cells end} [failing max $setup_margin] {
    foreach name $cells {
      set inst [$block findInst $name]
      if {[twin $inst L] eq "" || [dict exists $swaps $name] || [dict exists $plan $name]} continue
      if {[cell_slack $inst min] < $hold_margin + $guard} continue
      dict set plan $name [list L "setup $slack ps"]
      break
    }
  }
  dict for {name choice} $plan {
    swap [$block findInst $name] {*}$choice
  }
  read_extraction
  report_state "pass $pass, [dict size $plan] swaps"
  if {[dict size $plan] == 0} {
    break
  }
}
# A hold miss with no cell left on its path tries its own register in
# RVT, which is kept only where that endpoint's hold improves
# An endpoint on a port or a partition pin has no register of its own.
foreach {slack cells end} [failing min 0] {
  set pin  [sta::find_pin $end]
  set inst [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_inst [$pin instance]]}]
  if {$inst eq "NULL" || $inst eq ""} {
    puts "eco_vt: hold $slack ps at $end, no register to swap"
    continue
  }
  if {[twin $inst R] eq "" || [dict exists $swaps [$inst getName]]} continue
  if {[cell_slack $inst max] < $setup_margin + $guard} continue
  swap $inst R "endpoint hold $slack ps"
  read_extraction
  set after [get_property [sta::find_pin $end] slack_min]
  if {$after <= $slack} {
    swap $inst L "kept back, hold $after ps"
    dict unset swaps [$inst getName]
    read_extraction
  }
  report_state "endpoint $end"
}
close $log
part_margin_unset
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_state "after (func)"
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out_dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out_dir/setup.rpt
puts "eco_vt: [dict size $swaps] cells swapped"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The wires stand as routed, so the database is written from this session,
# which read no extraction into the database itself
write_db  $out_dir/trf_top.odb
write_def $out_dir/trf_top.def
set fill_cells   {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/trf_top.v
puts "eco_vt: final database written"
