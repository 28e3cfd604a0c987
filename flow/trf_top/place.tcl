# ============================================================================
# place.tcl    Timing-driven placement, port buffers, repair, legalization
# ============================================================================

set out_dir $::env(TOP_BUILD)/place
file mkdir $out_dir
set stage_input $::env(TOP_BUILD)/floorplan/trf_top.odb
source flow/trf_top/open.tcl
source flow/common/procs.tcl
source flow/common/settings.tcl
read_sdc $::env(TOP_SDC)

# The partition views' arcs hold the partition's own clock tree, which the
# top's tree will balance against its registers. Until then the clk pins
# are set early by that tree's mean flop insertion at SS.
set handle [open $::env(PART_CLOCKS)/clock_SS.rpt]
set text   [read $handle]
close $handle
if {![regexp {flops \d+ insertion ([0-9.]+)} $text -> part_insertion]} {
  error "place: no flop insertion in $::env(PART_CLOCKS)/clock_SS.rpt"
}
set_clock_latency -$part_insertion [get_pins {u_part*/clk}]

# The row clock gates sit at the top of their registers' subtrees, about
# 145 ps ahead of them at SS once the tree is built (runs T20 and T22), and
# each gate's enable has an 80 to 90 ps setup check. With ideal clocks the
# enables from ld_valid and st_ready looked 170 ps longer than they are,
# and placement left the load enable's gate beside the sequencer, 160 um
# west of the load port: after the tree it missed setup by 349 ps (T22).
# The gates' CLK pins are set early by that depth until the tree stands.
set gate_clocks [get_pins u_row_port.*.u_icg/CLK]
if {[llength $gate_clocks] == 0} {
  error "place: no row clock gate found"
}
set_clock_latency -145 $gate_clocks

set block [ord::get_db_block]

# ============================================================================
# Seeds for the registers of the longest port paths
# ============================================================================

# Registers in the fan-in cone of a net, through at most depth gates. The
# reset synchronizers, the only flops with an asynchronous clear, are left
# out, as their fan-out covers the whole die.
proc fanin_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[$master findMTerm RESETN] eq "NULL"} {
        lappend found $inst
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Registers in the fan-out cone of a net, through at most depth gates
proc fanout_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {[$master findMTerm RESETN] eq "NULL"} {
        lappend found $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[fanout_registers [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Seeded registers are held through global placement and then set free.
set seeded {}
proc seed {registers x y} {
  global seeded
  foreach inst $registers {
    if {[lsearch $seeded $inst] < 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend seeded $inst
    }
  }
}

# st_pop comes from the store port's registers and reaches all four
# partitions and their store clock gates in the cycle. Left free, its
# registers followed the sequencer west and the path crossed the die twice,
# so they start at the notch corner, beside the store port.
set part2_box [[$block findInst u_part2] getBBox]
set corner_x  [expr {[$part2_box xMin] - [ord::microns_to_dbu 12.0]}]
set corner_y  [expr {[$part2_box yMax] + [ord::microns_to_dbu 4.0]}]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  seed [fanin_registers [[[$block findInst $part] findITerm st_pop] getNet] 8] $corner_x $corner_y
}

# The sensor's registers and the throttle register start at the north end
# of the spine, so that the wires to the sensor and to eng_throttle run
# down the spine. Left free, the sensor's registers followed the register
# port to the west edge, and the nets from the sensor crossed u_part1,
# whose repair buffers then landed on both of its sides (run T14). Beside
# the sensor, the throttle register had a 72 ps clock slew at the end of
# a long leaf (run T14).
set sensor_box [[$block findInst u_sensor] getBBox]
set spine_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
set spine_y [expr {[$part2_box yMax] + [ord::microns_to_dbu 2.0]}]
seed [fanin_registers [[$block findBTerm eng_throttle] getNet] 8] $spine_x $spine_y
set sensor_registers {}
foreach iterm [[$block findInst u_sensor] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$iterm isInputSignal]} {
    lappend sensor_registers {*}[fanin_registers $net 8]
  } else {
    lappend sensor_registers {*}[fanout_registers $net 3]
  }
}
seed $sensor_registers $spine_x $spine_y
puts "place: [llength $seeded] registers seeded at the notch corner and at the north end of the spine"

# ============================================================================
# Load clock gate enable
# ============================================================================

# ld_accept (ld_valid and ld_ready) enables the four load clock gates and
# also feeds the sequencer. Synthesis may build it once for both, and
# placement then left its gate beside the sequencer, 160 um west of the
# load port, so that the enable reached the east gates 93.6 to 349 ps late
# at SS (runs T22 and T22b). The gates get their own copy of the enable's
# last two gates, which placement puts between the port and the gates.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc copy_gate {inst input_map} {
  set block [ord::get_db_block]
  set copy  [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_gate_copy"]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $input_map [$net getName]]} {
      set net [dict get $input_map [$net getName]]
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  # The net must not take the cell's name, or the written netlist has a
  # wire and a cell of one name, which Yosys refuses (run T22b)
  set out [odb::dbNet_create $block "[$inst getName]_gate_copy_out"]
  [output_iterm $copy] connect $out
  return $out
}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match u_row_port.g_load*.u_icg [$inst getName]]} {
    set net [[$inst findITerm ENA] getNet]
    dict lappend enable_nets [$net getName] [$inst findITerm ENA]
  }
}
if {[dict size $enable_nets] == 0} {
  error "place: no load clock gate enable found"
}
set copied 0
dict for {net_name pins} $enable_nets {
  set last  [driver_of [$block findNet $net_name]]
  if {$last eq "NULL" || [[$last getMaster] isSequential]} continue
  set inputs {}
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set map [dict create]
  if {[llength $inputs] == 1} {
    set first [driver_of [lindex $inputs 0]]
    if {$first ne "NULL" && ![[$first getMaster] isSequential]} {
      dict set map [[lindex $inputs 0] getName] [copy_gate $first {}]
      incr copied
    }
  }
  set out [copy_gate $last $map]
  incr copied
  foreach pin $pins {
    $pin disconnect
    $pin connect $out
  }
}
puts "place: $copied gates copied for the load clock gates' enable"

# ============================================================================
# Global placement
# ============================================================================

# The top is sparse outside the spine, so the density target is what keeps
# each unit's cells close to its pins.
global_placement -timing_driven -density 0.60
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan input ties
# ============================================================================

# Scan inputs share one tie-low cell until the chains are stitched. Each
# 10 um square of flops gets a tie of its own.
set tie_bin [ord::microns_to_dbu 10.0]
set tie_groups {}
foreach iterm [[$block findNet scan_si_low] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend tie_groups [expr {$x / $tie_bin}],[expr {$y / $tie_bin}] $iterm
}
split_ties $tie_groups $tie_lo_cell scan_si_tie

# ============================================================================
# Port buffers and repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_cell

# repair_design leaves nets under case analysis alone, which would leave
# scan_en unbuffered on every scan flop and test_mode on the partitions.
# The case analysis is lifted for the repair and set again after it.
# The partition views give their pins no slew limit, so a net into a
# partition could end at 400 ps. This session holds every slew to 150 ps,
# inside the kit's 320 ps, and cuts wires at 100 um.
set_max_transition 150 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 100
set_case_analysis 0 [get_ports {scan_en test_mode}]

# repair_design leaves the wide enables and the rows that cross the die
# as long chains of lightly sized buffers, so setup is repaired once here.
# Buffer removal is skipped, since it undid the cuts of long wires.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# Port, repair and tie cells join the supply nets
global_connect
check_supply_pins

# ============================================================================
# Reports at SS
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $out_dir/wns.rpt w]
puts $report [format "place: cells %d, cell area %.1f um2" $cells $area]
puts $report [format "place: wns %.1f ps, tns %.1f ps, worst hold %.1f ps (SS, estimated wires)" $wns $tns $whs]
close $report
puts [format "place: cells %d, cell area %.1f um2" $cells $area]
puts [format "place: wns %.1f ps, tns %.1f ps, worst hold %.1f ps (SS, estimated wires)" $wns $tns $whs]

write_db $out_dir/trf_top.odb
