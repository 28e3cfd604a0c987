# ============================================================================
# clock_groups.tcl    Balance the top's three clock groups at the port
# ============================================================================

# Three groups of flops hang on the clk port: the top's free registers,
# the registers behind the row clock gates, and the partitions' flops,
# which see their clk pin's arrival plus their own tree's mean insertion
# from the routed partition's clock report (PART_CLOCKS). The tree
# builder balances none of them against the others, so a buffer at a
# time goes ahead of the earliest group at SS while the spread of the
# three means at SS and FF shrinks. The caller sets the parasitics (estimate_command).

set inside       {}
foreach corner $corners {
  set handle [open $::env(PART_CLOCKS)/clock_$corner.rpt]
  set text   [read $handle]
  close $handle
  if {![regexp {flops \d+ insertion ([0-9.]+)} $text -> value]} {
    error "clock_groups: no flop insertion in $::env(PART_CLOCKS)/clock_$corner.rpt"
  }
  dict set inside $corner $value
}
set partitions   {u_part0 u_part1 u_part2 u_part3}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times  [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc output_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Instances reached from a net through the tree's buffers and inverters
proc tree_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

proc sink_kinds {inst} {
  return [lsort -unique [lmap sink [tree_sinks [output_net $inst]] {
    expr {[string match ICG* [[$sink getMaster] getName]] ? "gated" : (
          [[$sink getMaster] isBlock] ? "part" : "free")}
  }]]
}

# Registers behind the row clock gates
proc find_gated_flops {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach sink [tree_sinks [[$inst findITerm GCLK] getNet]] {
        dict set found [$sink getName] 1
      }
    }
  }
  return $found
}

# The loads where the three groups part: below the port's net, through
# any buffer that feeds more than one group
proc find_roots {} {
  set net   [[ord::get_db_block] findNet clk]
  set roots [dict create free {} gated {} part {}]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst  [$iterm getInst]
      set kinds [sink_kinds $inst]
      if {[llength $kinds] == 1} {
        dict lappend roots [lindex $kinds 0] $iterm
      } elseif {[llength $kinds] > 1} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $roots
}

# Mean arrival of each group at each corner
proc group_means {} {
  global corners partitions inside gated_flops
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  foreach corner $corners {
    set sums [dict create free {0.0 0} gated {0.0 0}]
    dict for {pin times} $pins {
      set inst  [[sta::sta_to_db_inst [$pin instance]] getName]
      set group [expr {[dict exists $gated_flops $inst] ? "gated" : "free"}]
      lassign [dict get $sums $group] sum count
      dict set sums $group [list [expr {$sum + [sta::time_sta_ui [dict get $times $corner]]}] [incr count]]
    }
    dict for {group entry} $sums {
      lassign $entry sum count
      if {$count > 0} {
        dict set result $corner $group [expr {$sum / $count}]
      }
    }
    set sum 0.0
    foreach part $partitions {
      set sum [expr {$sum + [pin_arrival $part/clk $corner]}]
    }
    dict set result $corner part [expr {$sum / [llength $partitions] + [dict get $inside $corner]}]
  }
  return $result
}

proc spread {means} {
  set worst 0.0
  dict for {corner values} $means {
    set list [dict values $values]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list])}]
  }
  return $worst
}

proc show {label means} {
  set text {}
  dict for {corner values} $means {
    lappend text "$corner [join [lmap {group value} $values {format "%s %.1f" $group $value}] {, }]"
  }
  puts "clock_groups: $label, group means (ps) [join $text {; }]"
}

# One buffer ahead of a group's roots, beside the first of them
proc delay_group {group roots name} {
  global delay_master
  set block  [ord::get_db_block]
  set first  [lindex $roots 0]
  set source [$first getNet]
  set inst   [odb::dbInst_create $block $delay_master $name]
  lassign [[$first getInst] getLocation] x y
  $inst setLocation $x [expr {$y + 270}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $roots {
    $iterm connect $net
  }
  return $inst
}

proc undo_delay {inst roots} {
  set source [[$inst findITerm A] getNet]
  set net    [[$inst findITerm Y] getNet]
  foreach iterm $roots {
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Greedy balance; returns the buffers added
proc balance_groups {prefix estimate_command} {
  global gated_flops
  set gated_flops [find_gated_flops]
  set roots  [find_roots]
  puts "clock_groups: roots [dict map {group loads} $roots {llength $loads}]"
  eval $estimate_command
  set means  [group_means]
  set best   [spread $means]
  set added  {}
  show "$prefix, no delay" $means
  for {set step 0} {$step < 40} {incr step} {
    set early ""
    set late  ""
    dict for {group value} [dict get $means SS] {
      if {[llength [dict get $roots $group]] == 0} continue
      if {$early eq "" || $value < [dict get $means SS $early]} {
        set early $group
      }
      if {$late eq "" || $value > [dict get $means SS $late]} {
        set late $group
      }
    }
    if {$early eq ""} break
    # The earliest group alone, else every group but the latest. With two
    # groups level at SS (run T22's free and gated registers, 0.2 ps apart)
    # a step on one alone shrinks no spread, and the top's tree stayed 128
    # ps ahead of the partitions' flops.
    set choices [list [list $early]]
    set others  {}
    dict for {group loads} $roots {
      if {[llength $loads] > 0 && $group ne $late} {
        lappend others $group
      }
    }
    if {[llength $others] > 1} {
      lappend choices $others
    }
    set taken {}
    foreach groups $choices {
      set insts {}
      foreach group $groups {
        lappend insts $group [delay_group $group [dict get $roots $group] clk_delay_${prefix}_${step}_$group]
      }
      eval $estimate_command
      set trial [group_means]
      if {[spread $trial] < $best} {
        set taken $groups
        foreach {group inst} $insts {
          lappend added $inst
        }
        break
      }
      foreach {group inst} $insts {
        undo_delay $inst [dict get $roots $group]
      }
      eval $estimate_command
    }
    if {$taken eq ""} break
    set means $trial
    set best  [spread $trial]
    show "$prefix, delay on [join $taken { and }]" $means
  }
  puts [format "clock_groups: %s, %d buffers added, spread of the group means %.1f ps" \
    $prefix [llength $added] $best]
  return $added
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers on the paths of the clk ports with budgets, found through at
# most 12 gates of logic from each port
proc port_registers {} {
  set skip  {clk sensor_clk rst_n sensor_rst_n scan_en test_mode scan_in* scan_out*}
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set held 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    set net [$bterm getNet]
    if {$held || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue   [list [list $net 0]]
    set seen    [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net depth
      if {[dict exists $seen [$net getName]] || $depth > 12} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue [list $next [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Clock arrival at SS, or nothing where clk does not reach the pin
proc clk_arrival {pin} {
  if {[catch {pin_arrival $pin SS} value]} {
    return ""
  }
  return $value
}

# The tree's buffers below the row clock gates
proc gated_buffers {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$sink getMaster] getName]]} {
          dict set found [$sink getName] 1
          lappend queue [output_net $sink]
        }
      }
    }
  }
  return $found
}

# A free port register that sits over limit ps from the free group's mean
# at SS has its clock pin moved to the net of the free tree, within reach
# um, whose driver's arrival is nearest the shift it needs. Only the
# driver of a clock pin changes, and the tree keeps its buffers. Registers
# behind a row clock gate stay, and the report gives their worst offset.
proc retap_port_registers {prefix limit reach} {
  global gated_flops
  set gated_flops [find_gated_flops]
  set skip    [gated_buffers]
  set mean    [dict get [group_means] SS free]
  set reach   [ord::microns_to_dbu $reach]
  set taps    {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [output_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[dict exists $skip [$driver getName]]} continue
    set arrival [clk_arrival [$driver getName]/Y]
    if {$arrival eq ""} continue
    lassign [$driver getLocation] x y
    lappend taps [list $net $x $y $arrival]
  }
  set shifts  [dict create]
  set gated_left 0.0
  foreach inst [port_registers] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [clk_arrival [$inst getName]/CLK]
    if {$arrival eq ""} continue
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $limit} continue
    if {[dict exists $gated_flops [$inst getName]]} {
      set gated_left [expr {max($gated_left, abs($offset))}]
      continue
    }
    dict lappend shifts [$inst getName] $offset
  }
  set moved   0
  set left    0.0
  dict for {name offsets} $shifts {
    set inst   [[ord::get_db_block] findInst $name]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set clock  [$inst findITerm CLK]
    set source [output_net_driver [$clock getNet]]
    if {$source eq ""} continue
    set now    [clk_arrival [$source getName]/Y]
    if {$now eq ""} continue
    set wanted [expr {$now - $offset}]
    lassign [$inst getLocation] rx ry
    set best   ""
    foreach tap $taps {
      lassign $tap net x y arrival
      if {abs($x - $rx) + abs($y - $ry) > $reach || $net eq [$clock getNet]} continue
      if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 3] - $wanted)} {
        set best $tap
      }
    }
    if {$best eq "" || abs([lindex $best 3] - $wanted) >= abs($offset) - 5.0} {
      set left [expr {max($left, abs($offset))}]
      continue
    }
    $clock connect [lindex $best 0]
    incr moved
  }
  puts [format "clock_groups: %s, %d of %d free port registers moved, %.1f ps left on the others, %.1f ps on the gated ones (free mean %.1f ps)" \
    $prefix $moved [dict size $shifts] $left $gated_left $mean]
  return $moved
}
