# ============================================================================
# eco.tcl    Clock leaf and slew repair on the routed, extracted top
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

set max_route_layer M7
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

set out_dir      $::env(TOP_BUILD)/eco
set final_dir    $::env(TOP_BUILD)/final
file mkdir $out_dir $final_dir


# ----------------------------------------------------------------------------
# Views of all three corners
# ----------------------------------------------------------------------------

read_db $::env(TOP_BUILD)/droute/trf_top.odb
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

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Via resistances of the extraction (ohm a cut), as the kit's rules file
# leaves them out
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# One extraction, read into every corner by name, since a multi-corner
# session otherwise annotates only the first
proc extract_all {spef} {
  global platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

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

# The SDC is read once the parasitics stand, because its port budgets take
# their reference register at the mean clock arrival of that moment.
extract_all $out_dir/before.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_slack "before repair (func)"
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
  > $out_dir/hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set old_insts    [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

remove_fillers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -start_incremental

# A clock leaf whose registers lie over 50 um from its buffer gets a
# buffer of its own halfway out, for the far registers. The sensor
# clock's tree left one such leaf of 170 um (sensor_ok_reg) in run T15.
set leaf_master  BUFx4_ASAP7_75t_$primary_vt
set reach        [ord::microns_to_dbu 50.0]
set leaf_count   0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } else {
      set driver ""
      break
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} continue
  set x [ord::dbu_to_microns [expr {($dx + $sum_x / [llength $far]) / 2}]]
  set y [ord::dbu_to_microns [expr {($dy + $sum_y / [llength $far]) / 2}]]
  insert_buffer -buffer_cell $leaf_master -net [$net getName] -load_pins $far \
    -location [list $x $y] -buffer_name clk_leaf_eco_$leaf_count -net_name clk_leaf_eco_${leaf_count}_net
  # insert_buffer may append a number to the names that it is given
  foreach inst [$block getInsts] {
    if {[string match clk_leaf_eco_${leaf_count}* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  puts "eco: clock leaf [$net getName] reaches [llength $far] registers over 50 um away, buffer at ($x, $y)"
  incr leaf_count
}

# scan_en and test_mode are left free, so that the scan links are
# repaired together with the functional paths
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 100
# Hold is not repaired here. In run T15 the repair asked for 7,362
# buffers, most on the result inputs in the south strip, which had room
# for none of them with the routed cells locked (DPL-0036), and taking
# them out again inside the incremental route stopped on GRT-0703.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only the new cells move: every other cell is locked around legalisation
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# New cells and the nets on their pins
set new_insts    {}
set touched      [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [llength $new_insts] new cells on [dict size $touched] nets"
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# The wires of every net on a new cell are taken off, and the incremental
# global route gives them guides. The detailed router keeps the wires of
# the other nets and routes the open ones.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Should the incremental detailed route stop, as on a pin without access
# point (DRT-1231), every signal wire is taken off and the top is routed
# again from its new placement, as in the groute and droute stages.
if {[catch {detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1} message]} {
  puts "eco: incremental detailed route stopped: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion_full.rpt
  detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

set fill_cells   {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
if {[check_supply_pins]} {
  error "eco: supply pins left unconnected"
}

write_db  $final_dir/trf_top.odb
write_def $final_dir/trf_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/trf_top.v

set violations   0
if {[file exists $out_dir/drc.rpt]} {
  set handle     [open $out_dir/drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts "eco: final database written, $violations router violations left"

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

extract_all $out_dir/after.spef
report_slack "after repair (func)"
utl::teeFileBegin $out_dir/wns.rpt
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
utl::teeFileEnd
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
  > $out_dir/hold_after.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_after.rpt
