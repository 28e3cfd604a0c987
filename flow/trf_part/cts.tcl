# ============================================================================
# cts.tcl    Port buffers, clock tree and repair at two corners
# ============================================================================

source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/scan_order.tcl
source flow/common/hold_repair.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/cts
file mkdir $out_dir

read_db $build_dir/scan_stitch/trf_part.odb

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The gates are clocked near the top of the tree, about 190 ps ahead of
# their flops, so their enables from st_pop and ld_push have the least time
# in the partition. They take the LVT cell, whose setup is 15 ps shorter.
set gate_master  [[ord::get_db] findMaster ICGx1_ASAP7_75t_$primary_vt]
set swapped      0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates moved to [$gate_master getName]"

source flow/common/settings.tcl
set sdc_file     constraints/trf_part_func.sdc
read_sdc $sdc_file

set block        [ord::get_db_block]
set dbu          [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets one buffer. scan_en keeps the buffer tree that
# placement built, and test_mode has no load.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# The scan links and the port buffers' nets are new, so repair sees them
# with scan_en free as placement did
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The tree builder would put the 16 macros on a tree of their own. Their
# clock pins leave the clock net here and join the tree afterwards at a
# point that clocks them ahead of the flops.
set macro_pins   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# The kit's clock wire estimate is 51 ohm/um, and the tree runs on M5
set_wire_rc -clock -layer M5

set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------

# Flop arrival at SS, mean over every scan flop's clock pin
proc flop_mean_arrival {} {
  set sum   0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

report_worst_slack -max
set flop_mean    [flop_mean_arrival]
puts [format "cts: register tree built, mean flop arrival %.1f ps at SS" $flop_mean]

# The macros hang on a branch of their own: one BUFx12 for each row of
# macros (banks 0 and 1 below, 2 and 3 above) and one BUFx12 at the pin
# edge of each macro, since every clock pin loads 25 fF. The row
# driver is fed from the ungated tree net that suits a lead of 90 ps, the
# middle of the 60 to 120 ps window. Clock gates end the search, so no
# macro hangs below a gate.
set macro_lead   90.0
set branch_delay 130.0
set target       [expr {$flop_mean - $macro_lead - $branch_delay}]

set taps         {}
set front        [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set net   [lindex $front 0]
  set front [lrange $front 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set arrival  0.0
    set box      [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set location [list [$box xMin] [$box yMin]]
  } else {
    set arrival  [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set location [[$driver getInst] getLocation]
  }
  lappend taps [list $net $arrival $location]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend front $next
      }
    }
  }
}

proc nearest_tap {taps target x y} {
  set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival location
    lassign $location tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set cost     [expr {abs($arrival - $target) + $distance / 5.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  return [lrange $best 1 end]
}

proc add_buffer {name master input x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set rows         {}
set pairs        {}
foreach iterm $macro_pins {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  regexp {g_bank\[(\d)\]\.g_group\[(\d)\]} $name -> bank group
  dict lappend rows [expr {$bank / 2}] $iterm
  dict lappend pairs "$group $bank" $iterm
}

dict for {row iterms} $rows {
  lassign [centre $iterms] x y
  lassign [nearest_tap $taps $target $x $y] source arrival distance
  set row_net [add_buffer macro_clk_row_$row BUFx12_ASAP7_75t_$primary_vt $source $x $y]
  dict set row_place $row [list $x $y]
  puts [format "cts: macro row %d fed from %s (%.1f ps, %.1f um away)" \
    $row [$source getName] $arrival $distance]
  dict for {pair pins} $pairs {
    if {[lindex $pair 1] / 2 != $row} {
      continue
    }
    lassign [centre $pins] pair_x pair_y
    set pair_net [add_buffer macro_clk_[join $pair _] BUFx12_ASAP7_75t_$primary_vt $row_net $pair_x $pair_y]
    foreach iterm $pins {
      $iterm connect $pair_net
    }
  }
}

# The branch delay is known only once the row is built. A row whose mean
# lead is outside 75 to 105 ps moves its driver to the tap that shifts it by
# the error, up to three times, which keeps every macro inside 60 to 120 ps.
dict for {row iterms} $rows {
  set driver [$block findInst macro_clk_row_$row]
  lassign [dict get $row_place $row] x y
  for {set step 0} {$step < 3} {incr step} {
    estimate_parasitics -placement
    set lead [expr {$flop_mean - [mean_pin_arrival $iterms]}]
    puts [format "cts: macro row %d leads by %.1f ps" $row $lead]
    if {$lead >= 75.0 && $lead <= 105.0} {
      break
    }
    set source  [[$driver findITerm A] getNet]
    set arrival [lindex [lsearch -inline -index 0 $taps $source] 1]
    lassign [nearest_tap $taps [expr {$arrival + $lead - $macro_lead}] $x $y] source arrival distance
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $source
    puts [format "cts: macro row %d moved to %s (%.1f ps, %.1f um away)" \
      $row [$source getName] $arrival $distance]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, and links
# between leaves of the tree took most of the hold buffers in release 1.0
# (runs/r11_hold_classes.rst). Each chain now goes leaf by leaf, latest first.
reorder_scan_chains cts
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets now count from the flops' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc macro_offsets {flop_mean} {
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin {rclk wclk} {
        lappend offsets [expr {$flop_mean - [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

set flop_mean    [flop_mean_arrival]
lassign [macro_offsets $flop_mean] lead_min lead_max
puts [format "cts: mean flop arrival %.1f ps, macros clocked %.1f to %.1f ps ahead at SS" \
  $flop_mean $lead_min $lead_max]
write_db $out_dir/tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# scan_en is left free for the repair, so that the shift paths from QN to
# SI get hold buffers as well as the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
if {[check_supply_pins]} {
  error "cts: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set flop_mean    [flop_mean_arrival]
lassign [macro_offsets $flop_mean] lead_min lead_max

utl::teeFileBegin $out_dir/clock.rpt
puts [format "cts: mean flop arrival %.1f ps at SS, macros clocked %.1f to %.1f ps ahead" \
  $flop_mean $lead_min $lead_max]
report_clock_skew -setup
report_clock_skew -hold
utl::teeFileEnd

utl::teeFileBegin $out_dir/wns.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
utl::teeFileBegin $out_dir/area.rpt
report_design_area
utl::teeFileEnd

write_db $out_dir/trf_part.odb
