# ============================================================================
# procs.tcl    Checks and tie splitting shared by the stages
# ============================================================================

# Macros lie inside the core, on the manufacturing grid, fixed and apart.
# Returns the number of faults and prints each one.
proc check_macros {} {
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core   [$block getCoreArea]
  set faults 0
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "FAIL macro $name lies outside the core"
      incr faults
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "FAIL macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "FAIL macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "check_macros: [llength $boxes] macros, $faults faults"
  return $faults
}

# Every supply pin of every instance is on a supply net
proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  puts "check_supply_pins: $faults faults"
  return $faults
}

# Give each group of input pins its own tie cell. groups is a dict from a
# group key to a list of iterms, master the tie cell, prefix the name stem.
# The first group keeps the tie cell that drives it now. With start set,
# each cell starts at the middle of its loads. Nothing is deleted, because the timer
# of the open session keeps pointers to deleted pins (repair_design crashed
# on them).
proc split_ties {groups master prefix {start 1}} {
  set block    [ord::get_db_block]
  set tie      [[ord::get_db] findMaster $master]
  foreach mterm [$tie getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set output [$mterm getName]
    }
  }
  set index    0
  dict for {key iterms} $groups {
    set net  [[lindex $iterms 0] getNet]
    set inst NULL
    if {$index == 0 && $net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq $tie} {
          set inst [$driver getInst]
        }
      }
    }
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $tie ${prefix}_$index]
      set net  [odb::dbNet_create $block ${prefix}_net_$index]
      [$inst findITerm $output] connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {$start} {
      set count [llength $iterms]
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    incr index
  }
  puts "split_ties: $index $master cells for $prefix"
  return $index
}

# Read an SDC and fail on any name in it that matches nothing. OpenSTA
# reports those as warnings only (STA-0349 to STA-0366).
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  foreach line $misses {
    puts "FAIL $file: $line"
  }
  return [llength $misses]
}

# Fail on unconstrained endpoints, unclocked registers, loops and the rest
# of what check_setup reports
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    foreach line [split $text "\n"] {
      puts "FAIL check_setup: $line"
    }
    return 1
  }
  puts "check_constrained: check_setup is clean"
  return 0
}
