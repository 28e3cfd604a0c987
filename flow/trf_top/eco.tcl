# ============================================================================
# eco.tcl    Clock, setup and hold repair on the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/hold_repair.tcl

set max_route_layer M7
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

source flow/trf_top/eco_round.tcl
set out_dir      $eco_dir
set extract_dir  $eco_extract_dir
file mkdir $out_dir

# Hold at the partitions' pins reads a few ps worse in flat timing than at
# the top alone, and the route after this stage took up to 18 ps from the
# repaired paths (8 ps on the estimate, -9.9 ps at FF after the route in
# run T19; up to 35 ps in run T20), so the repair aims 20 ps above zero on
# the paths that the partitions or the top's port registers capture.
# eco_extract.tcl takes hold cells off with the same margin.
# Other paths, the scan links between the top's own registers among them,
# aim 15 ps above zero. In run T28 the 20 ps margin put a cell on nearly every
# link under it: on the detailed route's extraction those links would have
# had +16.8 ps on average without their cell. The route after the eco
# round took at most 16.3 ps from a repaired link at FF (st_data[687] to
# g_store[2].spare[176], +20.0 to +3.7 ps), so a link can still end 1.3 ps
# short at FF; sign-off reads it.
set hold_margin  20
set reg_hold_margin 15
# The route after this stage took up to 40 ps of setup from the sequencer's
# paths in run T28 (u_cow_seq.load_ready_q, +5.8 ps on the estimate and
# -39.9 after the route), so setup is repaired to 20 ps. Hold repair may
# spend setup down to 5 ps, which the threshold swap stage then reads.
set setup_margin 20
set hold_setup_margin 5

# ----------------------------------------------------------------------------
# Views of all three corners
# ----------------------------------------------------------------------------

read_db $eco_source
# The routed database keeps its global route guides. The global router
# loads them at its first query, and repair_timing then estimates buffered
# nets on those routes, which know no new cell: the repair crashed there
# (signal 11 in GlobalRouter::getPinGridPositions and in its database
# callbacks, run T23). The guides go before any query, so that the repair
# estimates on Steiner trees; eco_route.tcl routes the top again anyway.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
if {[grt::have_routes]} {
  error "eco: the global router still holds routes after the guides were cleared"
}
# repair_timing itself switches to routed estimates on a database whose
# nets all have wires (design_is_routed), and those ask the global router
# for routes that this session doesn't hold: the crash above came back
# with the guides cleared (run T24's first attempt). Every net that this
# session edits is timed on the placement estimate, and the rest keep the
# extraction read below.
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}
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
source flow/common/settings.tcl

# The hold cells give 20 to 40 ps at FF for the area of a small buffer.
# The result and load inputs need about 60 ps each at FF, and setup has
# over 400 ps on them at SS.
set hold_cells   [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells

set block        [ord::get_db_block]
set old_masters  [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# The decap cells count as logic to remove_fillers, and they fill most of
# the south strip's gaps, so fill and decap go together and come back last
set fill_cells   {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
set fill_count   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    dict unset old_masters [$inst getName]
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill and decap cells taken out"

# ----------------------------------------------------------------------------
# Clock sink buffers
# ----------------------------------------------------------------------------

# Each edit moves some sinks of a clock net onto a new buffer. The net that
# keeps the driver is renamed, so that the extraction read below, made
# before the edit, leaves it to the placement estimate.
set edit_count   0
set edit_suffix  _eco$eco_tag
# A net that an earlier edit renamed is found by its new name
proc edited_net {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet ${net_name}$::edit_suffix]
  }
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  return $net
}
proc clock_sink_buffer {net_name master x y pins} {
  global block edit_count eco_tag
  set net  [edited_net $net_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_sink_eco${eco_tag}_$edit_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out  [odb::dbNet_create $block clk_sink_eco${eco_tag}_${edit_count}_net]
  $out setSigType CLOCK
  foreach pin $pins {
    set slash [string last / $pin]
    set sink  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$sink findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm Y] connect $out
  [$inst findITerm A] connect $net
  if {[$net getName] eq $net_name && [llength [$net getBTerms]] == 0} {
    $net rename ${net_name}$::edit_suffix
  }
  incr edit_count
}
# The same, with the new buffer beside the net's driver: a copy of the
# driver on the driver's input net takes the far sinks, so that they stay
# at the driver's level of the tree. Both changed nets are renamed.
proc clock_sink_split {net_name master x y pins} {
  global block edit_count eco_tag
  set net    [edited_net $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: clock net $net_name has no driver to split beside"
  }
  set source [[$driver findITerm A] getNet]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_sink_eco${eco_tag}_$edit_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out    [odb::dbNet_create $block clk_sink_eco${eco_tag}_${edit_count}_net]
  $out setSigType CLOCK
  foreach pin $pins {
    set slash [string last / $pin]
    set sink  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$sink findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm Y] connect $out
  [$inst findITerm A] connect $source

  # Where every sink moved, the copy takes the driver's place, since a
  # driver left without loads gets no route guide (DRT-0222 in run T20)
  set loads  0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[$net getName] eq $net_name} {
    $net rename ${net_name}$::edit_suffix
  }
  if {[llength [$source getBTerms]] == 0 && ![string match *$::edit_suffix [$source getName]]} {
    $source rename "[$source getName]$::edit_suffix"
  }
  incr edit_count
}
# A delay buffer ahead of the partitions' clock pins is taken out by
# moving its loads to its input net
set bypass_count 0
proc clock_delay_bypass {name} {
  global block bypass_count
  set inst   [$block findInst $name]
  set source [[$inst findITerm A] getNet]
  set net    [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {[llength [$source getBTerms]] == 0 && ![string match *$::edit_suffix [$source getName]]} {
    $source rename "[$source getName]$::edit_suffix"
  }
  incr bypass_count
}
# A delay buffer goes ahead of root pins of the top's register tree that
# share one net, beside the first of them
set root_delay_count 0
proc clock_root_delay {name pins} {
  global block root_delay_count primary_vt
  set loads  {}
  foreach pin $pins {
    set slash [string last / $pin]
    set sink  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    lappend loads [$sink findITerm [string range $pin [expr {$slash + 1}] end]]
  }
  set source [[lindex $loads 0] getNet]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt] $name]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation $x [expr {$y + 270}]
  $inst setPlacementStatus PLACED
  set net    [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] ne $source} {
      error "eco: the root pins of $name lie on different nets"
    }
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $source
  if {[llength [$source getBTerms]] == 0 && ![string match *$::edit_suffix [$source getName]]} {
    $source rename "[$source getName]$::edit_suffix"
  }
  incr root_delay_count
}
# A hold cell is taken out by moving its loads to its input net, which is
# renamed so that it is timed on the estimate
set trim_count   0
proc hold_cell_bypass {name} {
  global block trim_count old_masters
  set inst   [$block findInst $name]
  set source [[$inst findITerm A] getNet]
  set net    [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    error "eco: hold cell $name drives a port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset old_masters $name
  if {![string match *$::edit_suffix [$source getName]]} {
    $source rename "[$source getName]$::edit_suffix"
  }
  incr trim_count
}
# The edits of eco_extract.tcl are made after the repair below: the repair
# reads each net that an edit touches on the placement estimate, and with
# the edits made first, T31's repair read the gated registers 43 ps early
# at FF (review finding DR-48).

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Every net gets a placement estimate, and the extraction then replaces it
# on each net that the edits left unchanged
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $extract_dir/trf_top.spef
}

# The SDC is read once the parasitics stand, because its port budgets take
# their reference register at the mean clock arrival of that moment
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_max_transition 150 [current_design]

proc report_slack {label} {
  global corners
  set line "eco: $label"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $line
}
report_slack "before repair (func)"
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
  > $out_dir/hold_before.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Pins over sign-off's 320 ps slew limit at SS are mended first, on the
# extraction: in run T18, 39 of the 73 were the outputs of hold cells that
# legalisation had moved away from their loads
set_max_transition 300 [current_design]
repair_design
set_max_transition 150 [current_design]
report_slack "after slew repair"

# scan_en and test_mode are left free, so that the shift links get their
# hold buffers together with the functional paths
unset_case_analysis [get_ports {scan_en test_mode}]
# The partitions' clk pins carry the margin for their views' missing
# derates through both repairs (part_margin.tcl, DR-50)
source flow/trf_top/part_margin.tcl
part_margin_setup
repair_timing -setup -setup_margin $setup_margin -verbose
report_slack "after setup repair"
# The clock pins of the partitions and of the top's port registers take
# the margins' difference as extra hold uncertainty for this repair, so
# that one pass gives the paths they capture 20 ps and the rest 15 ps. A
# pass with hold between registers set false grew this session past 48 GB.
source flow/trf_top/clock_groups.tcl
set edge_pins    {}
set probe_cell   ""
foreach inst [port_registers] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend edge_pins [get_pins [$inst getName]/CLK]
    if {$probe_cell eq ""} {
      set probe_cell [get_cells [$inst getName]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_part* [$inst getName]]} {
    lappend edge_pins [get_pins [$inst getName]/clk]
  }
}
proc cell_hold_slack {cell} {
  set ends [find_timing_paths -path_delay min -to $cell -group_path_count 1]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set edge_uncertainty [expr {8 + $hold_margin - $reg_hold_margin}]
set before       [cell_hold_slack $probe_cell]
set_clock_uncertainty -hold $edge_uncertainty $edge_pins
set after        [cell_hold_slack $probe_cell]
puts [format "eco: %d port register and partition clock pins at %d ps of hold uncertainty, %s hold %.1f ps before and %.1f ps after" \
  [llength $edge_pins] $edge_uncertainty [get_full_name $probe_cell] $before $after]
if {$before - $after < $hold_margin - $reg_hold_margin - 0.5} {
  error "eco: the pin hold uncertainty did not apply"
}
set part_uncertainty [expr {$edge_uncertainty + $part_hold_margin}]
set_clock_uncertainty -hold $part_uncertainty [part_clock_pins]
puts [format "eco: partition clk pins at %.1f ps of hold uncertainty" $part_uncertainty]
if {[catch {repair_hold -hold_margin $reg_hold_margin -setup_margin $hold_setup_margin \
              -max_buffer_percent 10 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
unset_clock_uncertainty -hold $edge_pins
unset_clock_uncertainty -setup [part_clock_pins]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack "after hold repair (func)"

# The clock edits, on the repaired database. The sink buffers keep their
# sinks at the same tree level, so they move those sinks' arrival by a
# few ps, within the repair's margins.
source $extract_dir/clock_edits.tcl
# Edits chosen by hand on a sign-off run, each with its reason, for a
# second round (ECO_EDITS)
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}
puts "eco: $edit_count clock sink buffers, $bypass_count partition clock delay buffers taken out, $root_delay_count delay buffers ahead of the top's registers, $trim_count hold cells taken out"

# New and resized cells, and the nets on their pins
set new_insts    {}
set touched      [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} continue
  if {![dict exists $old_masters $name]} {
    lappend new_insts $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $new_insts] new cells, [dict size $touched] nets to route again"
# The list goes beside the database, for a route of the changed nets alone
set handle       [open $out_dir/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# Only the new and resized cells move: every other cell is locked around
# legalisation
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Where the new cells start, by the block or row they sit over
set macro_boxes  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set starts       [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set where "rows"
  foreach {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set where $name
      break
    }
  }
  dict incr starts $where
}
puts "eco: new cells start over [dict get $starts]"
set start_xy     [dict create]
foreach inst $new_insts {
  dict set start_xy [$inst getName] [$inst getLocation]
}
if {[catch {detailed_placement} message]} {
  puts "eco: legalisation stopped ($message), again with a wider search"
  detailed_placement -max_displacement {3000 400}
}
# A hold cell taken far from its load drives a long wire: 64 of run T19's
# 72 pins over the slew limit were on such cells
set far_moves    0
set max_move     0.0
foreach inst $new_insts {
  lassign [dict get $start_xy [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set max_move [expr {max($max_move, $move)}]
  if {$move > 10.0} {
    incr far_moves
  }
}
puts [format "eco: legalisation moved %d of %d new cells over 10 um, at most %.1f um" \
  $far_moves [llength $new_insts] $max_move]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The repaired placement goes to eco_route.tcl, which routes the top again
write_db $out_dir/trf_top_placed.odb
puts "eco: repaired placement written"
