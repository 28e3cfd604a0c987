# ============================================================================
# eco.tcl    Final top database and timing on extracted parasitics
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
extract_all $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
  > $out_dir/hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.rpt

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# No repair is made here yet. On the T15 route, the hold repair found no
# room for its 7,362 buffers in the south strip (DPL-0036), and an
# incremental detailed route of six clock leaf and slew buffers started
# with over 1.5 million violations. The routed top, fill included, is
# written as the final database.
set block        [ord::get_db_block]
set fill_cells   {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
check_placement -verbose
global_connect
if {[check_supply_pins]} {
  error "eco: supply pins left unconnected"
}

write_db  $final_dir/trf_top.odb
write_def $final_dir/trf_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/trf_top.v

set handle     [open $::env(TOP_BUILD)/droute/drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "eco: final database written, $violations router violations left by the detailed route"

# ----------------------------------------------------------------------------
# Timing of the final database
# ----------------------------------------------------------------------------

report_slack "final (func)"
utl::teeFileBegin $out_dir/wns.rpt
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
utl::teeFileEnd
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
  > $out_dir/hold_after.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_after.rpt
