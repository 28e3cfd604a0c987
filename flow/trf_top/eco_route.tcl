# ============================================================================
# eco_route.tcl    Route the repaired top again
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

set max_route_layer M7
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

set out_dir      $::env(TOP_BUILD)/eco_route
set final_dir    $::env(TOP_BUILD)/final
file mkdir $out_dir $final_dir

read_db $::env(TOP_BUILD)/eco/trf_top_placed.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
source flow/common/settings.tcl
set block        [ord::get_db_block]

# ----------------------------------------------------------------------------
# Comb via stacks outside the macros
# ----------------------------------------------------------------------------

# The combs of narrow M7 pairs over each partition and the sensor feed the
# macro below through its M6 pins. They run the full die height, and pdngen
# dropped an M2 to M7 stack at every rail that they cross in the top's rows.
# Those stacks feed only top cells, which the regular pairs 3 to 6 um away
# also feed, and they wall off M3 to M6 in a band 3.2 um wide: 85 of the
# 263 violations after the tenth detailed route pass of run T17 lay in the
# comb over u_part1 and 14 in those over the sensor and u_part2. Every stack
# whose cut lies in a comb's span is removed; the comb keeps its M6 to M7
# vias over the macros.
set comb_kinds   {via6_7_288_36_1_1_80_80 VIA45_1_4_80_80 VIA34_1_4_80_80 VIA23_1_4_80_80 \
                  via5_6_24_32_1_1_80_80}
set comb_spans   {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
          && [$box getDX] == [ord::microns_to_dbu 0.288]} {
        lappend comb_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set removed      0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      # A stack is its vias and the small pads that pdngen leaves on M3 to
      # M6 between them; the top has no other special shape on those layers
      if {[$box isVia]} {
        set via  [$box getTechVia]
        set kind [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        if {$kind ni $comb_kinds} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach span $comb_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "eco_route: [llength $comb_spans] comb straps, $removed comb stack shapes removed"
# A database from an earlier ECO round has none left to remove
if {[llength $comb_spans] == 0} {
  error "eco_route: no comb strap found"
}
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
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# With the hold cells in the south strip and the notch channel, 50
# congestion iterations left a few overflows, and the router then took off
# one clock net's rule at a time and began again (GRT-0273), for over 35
# minutes. The overflow is left to the detailed router.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_iterations 10 -allow_congestion \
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
