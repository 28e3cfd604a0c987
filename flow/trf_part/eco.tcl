# ============================================================================
# eco.tcl    Hold repair on the routed partition, on extracted parasitics
# ============================================================================
#
# The routed database (droute) was repaired for hold on global-route
# parasitics only. This stage extracts the routed layout, repairs hold at
# SS, TT and FF with a margin, places the new buffers in the gaps that the
# fill leaves (every other cell locked), routes the partition again and
# fills the rows. It writes the partition's final database, DEF, netlist
# and extracted timing into build/trf_part/eco.

source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/hold_repair.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/eco
file mkdir $out_dir

# Margins of the repair. Hold inside a partition reads 4 to 6 ps worse in
# flat timing than alone, so the repair aims 10 ps above zero.
set hold_margin  10
set setup_margin 5

# ----------------------------------------------------------------------------
# Views of all three corners
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
set corners      {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

read_db $build_dir/final/trf_part.odb
source flow/common/settings.tcl

set ::clock_tree_built 1
read_sdc constraints/trf_part_func.sdc
set_propagated_clock [all_clocks]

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

extract_all $out_dir/before.spef
report_slack "before repair (func)"
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
  > $out_dir/hold_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set old_insts    [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

remove_fillers

# scan_en and test_mode are left free, so that the shift links get their
# hold buffers together with the functional paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent 2 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
check_placement -verbose

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# An incremental global route in a fresh session gave guides that missed
# the pins of nets it had not touched, and the detailed router then
# stopped on broken nets (checkConnectivity). Every signal wire is taken
# off instead and the partition is routed again from its new placement,
# with the global route's settings of the groute stage.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_iterations 50 \
  -congestion_report_file $out_dir/congestion.rpt -verbose

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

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

write_db  $out_dir/trf_part.odb
write_def $out_dir/trf_part.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/trf_part.v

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
