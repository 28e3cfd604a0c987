# ============================================================================
# eco_route.tcl    Route the repaired top again
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

set max_route_layer M7
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

source flow/trf_top/eco_round.tcl
set out_dir      $eco_route_dir
set final_dir    $eco_result_dir
file mkdir $out_dir $final_dir

read_db $eco_dir/trf_top_placed.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $::env(SENSOR_LIB)
read_liberty $::env(PART_LIB)
source flow/common/settings.tcl

# The global route takes its clock nets from the timer, as in groute.tcl.
# Without the SDC it found none (GRT-0019 in run T28's eco route), so the
# clock layers M4 to M7 did not apply to the routed tree, and the route
# moved the clock arrivals that the eco stage had balanced.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block        [ord::get_db_block]

# The rule of the global route stage, again, for the clock nets that the
# eco stage's clock edits made
source flow/trf_top/clock_ndr.tcl
assign_clock_ndr $block eco_route

# ----------------------------------------------------------------------------
# Comb via stacks outside the macros
# ----------------------------------------------------------------------------

# The power grid stage removes them; a database from before that change
# still has them, and they are removed here (flow/trf_top/comb_stacks.tcl)
source flow/trf_top/comb_stacks.tcl
lassign [remove_comb_stacks $block] comb_straps removed
puts "eco_route: $comb_straps comb straps, $removed comb stack shapes removed"
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The top is routed again from the repaired placement, as the partition's
# eco stage does. Neither way of routing only the changed nets served: the
# incremental global route counts the routed wires as blockages and ran
# 20 to 45 minutes without finishing, and a detailed route of the changed
# nets alone on their own guides left 154,000 violations after its first
# pass, mostly shorts with the fixed wires in the south strip.
# The inner clock nets (rule CLOCK_2S) that the eco stage left untouched
# keep the detailed route's wires, so that the partitions' trunk and the
# upper tree keep the clock that the eco stage repaired against. Routed
# again with the rest in run T32, the trunk took other layers and the
# partitions' clk pins moved by -27 to +10 ps at SS, which gave back the
# margin of the paths into u_part2 and u_part3 (runs/t31_clock_ndr.rst).
# ECO_KEEP_CLOCK_WIRES=0 routes every net again, as T32 did.
set keep_clock   [expr {![info exists ::env(ECO_KEEP_CLOCK_WIRES)] || $::env(ECO_KEEP_CLOCK_WIRES)}]
set touched      [dict create]
if {$keep_clock} {
  set handle [open $eco_dir/touched_nets.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set touched $name 1
  }
  close $handle
}
set kept         0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$keep_clock && [$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
if {$keep_clock} {
  if {$kept == 0} {
    error "eco_route: ECO_KEEP_CLOCK_WIRES is set and no clock net kept its wires"
  }
  puts "eco_route: $kept inner clock nets keep their detailed route's wires"
}
# With the hold cells in the south strip and the notch channel, 50
# congestion iterations left a few overflows, and the router then took off
# one clock net's rule at a time and began again (GRT-0273), for over 35
# minutes. The overflow is left to the detailed router.
# The layers are assigned by resistance on the tenth of the nets with the
# least slack, as in groute.tcl: the plain assignment of run T28 put the
# load enable of column 3 on 147 um of M2, where the first route had it on
# M6, and setup missed by 57.6 ps at SS on that enable.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
estimate_parasitics -placement
global_route -congestion_iterations 10 -allow_congestion \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $out_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -output_maze $out_dir/maze.log \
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
  error "eco_route: supply pins left unconnected"
}

# Written before any extraction, which drops the router's patches
write_db  $final_dir/trf_top.odb
write_def $final_dir/trf_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/trf_top.v

set handle       [open $out_dir/drc.rpt]
set violations   [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "eco_route: final database written, $violations router violations left"
