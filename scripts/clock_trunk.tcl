# ============================================================================
# clock_trunk.tcl    Clock path to each partition clk pin, stage by stage
# ============================================================================
#
# Prints the clock arrival at SS at each partition's clk pin and at the
# output of every cell on the way back to the clk port, with each net's
# wire on each layer. Used to compare two routes of the same top
# (runs/t31_clock_ndr.rst).
#
#   DB=<top .odb> SPEF=<SS spef> TOP_SDC=constraints/trf_top_func.sdc \
#   PART_LIB=<trf_part_SS.lib> SENSOR_LIB=views/trf_sensor_ss.lib \
#   PART_CLOCKS=<partition build>/clock_report openroad -exit scripts/clock_trunk.tcl

source flow/common/platform.tcl
source flow/common/procs.tcl
set_thread_count 4
foreach name {DB SPEF TOP_SDC PART_LIB SENSOR_LIB PART_CLOCKS} {
  if {![info exists ::env($name)]} {
    error "clock_trunk: $name is not set"
  }
}
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
set corners {SS}
define_corners SS
foreach lib [corner_libs SS] {
  read_liberty -corner SS $lib
}
read_liberty -corner SS $::env(SENSOR_LIB)
read_liberty -corner SS $::env(PART_LIB)
source flow/common/settings.tcl
read_spef -corner SS $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/trf_top/clock_groups.tcl
set block [ord::get_db_block]

# Wire length of a net on each layer, in um
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_trunk: net [$net getName] has no wire"
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 7} break
    if {$op == 0 || $op == 1 || $op == 2} {
      set layer    [[$decoder getLayer] getName]
      set previous ""
    }
    if {$op == 3 || $op == 4} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $point
    }
  }
  return [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.1f" $layer [expr {$length / 1000.0}]}] ", "]
}

foreach part {u_part0 u_part1 u_part2 u_part3} {
  puts [format "clock_trunk: %s/clk at %.1f ps" $part [pin_arrival $part/clk SS]]
  set iterm [[$block findInst $part] findITerm clk]
  while {1} {
    set net    [$iterm getNet]
    set driver [output_net_driver $net]
    if {$driver eq ""} {
      puts [format "clock_trunk:   port net %s: %s" [$net getName] [layer_lengths $net]]
      break
    }
    set output ""
    set input  ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      } elseif {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    set pin "[$driver getName]/[[$output getMTerm] getName]"
    puts [format "clock_trunk:   %s (%s) at %.1f ps, net %s: %s" $pin \
      [[$driver getMaster] getName] [pin_arrival $pin SS] [$net getName] [layer_lengths $net]]
    if {$input eq ""} {
      error "clock_trunk: [$driver getName] has no connected input"
    }
    set iterm $input
  }
}

# The clock nets by name, with their rule, for scripts/clock_coupling.py
if {[info exists ::env(CLOCK_NETS)]} {
  set handle [open $::env(CLOCK_NETS) w]
  set count  0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set rule [$net getNonDefaultRule]
      puts $handle "[$net getName] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]"
      incr count
    }
  }
  close $handle
  puts "clock_trunk: $count clock nets written to $::env(CLOCK_NETS)"
}
