# ============================================================================
# partition_crossings.tcl    Top nets with pins on both sides of a partition
# ============================================================================

# A net with a pin in the south strip and another north of the partitions
# must cross a partition, where no repair buffer can be placed, unless all
# its pins lie over one channel between the partitions' columns (the
# spine, or a channel beside a partition or the die edge), up which it runs
# with its buffers. Every net that crosses is listed and the check fails;
# the nets that run up a channel are listed too. CROSSINGS_SELFTEST=1 first
# moves one driver of a net north of the partitions, with a pin over a
# partition's columns, into the south strip, and the check must then fail
# on that net.

if {![info exists ::env(CROSSINGS_DB)] || ![file exists $::env(CROSSINGS_DB)]} {
  puts "partition_crossings: FAIL, no database '[expr {[info exists ::env(CROSSINGS_DB)] ? $::env(CROSSINGS_DB) : ""}]'"
  exit 1
}
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]

# Partition band: from the lowest partition edge to the highest
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_part"} {
    set box [$inst getBBox]
    lappend south [$box yMin]
    lappend north [$box yMax]
  }
}
if {[llength $south] != 4} {
  puts "partition_crossings: FAIL, [llength $south] partitions found, 4 expected"
  exit 1
}
set band_low  [tcl::mathfunc::min {*}$south]
set band_high [tcl::mathfunc::max {*}$north]

# Channels: the x ranges between the partitions' columns and the die edges
set die       [$block getDieArea]
set edges     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_part"} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
}
set channels  {}
set left      [$die xMin]
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge x_min x_max
  if {$x_min > $left} {
    lappend channels [list $left $x_min]
  }
  set left [expr {max($left, $x_max)}]
}
if {[$die xMax] > $left} {
  lappend channels [list $left [$die xMax]]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The channel that holds every x of the list, or -1
proc one_channel {xs} {
  global channels
  set index 0
  foreach channel $channels {
    lassign $channel low high
    set inside 1
    foreach x $xs {
      if {$x < $low || $x > $high} {
        set inside 0
      }
    }
    if {$inside} {
      return $index
    }
    incr index
  }
  return -1
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Self-test: one driver of a net with every pin north of the band moves south
if {[info exists ::env(CROSSINGS_SELFTEST)] && $::env(CROSSINGS_SELFTEST)} {
  set moved ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set pins [$net getITerms]
    if {[llength $pins] < 2} continue
    set all_north 1
    foreach iterm $pins {
      if {[pin_y $iterm] <= $band_high || [[[$iterm getInst] getMaster] isBlock]} {
        set all_north 0
      }
    }
    if {!$all_north} continue
    if {[one_channel [lmap iterm $pins {pin_x $iterm}]] >= 0} continue
    foreach iterm $pins {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$band_low / 2}]
        set moved [$net getName]
        break
      }
    }
    if {$moved ne ""} break
  }
  if {$moved eq ""} {
    puts "partition_crossings: FAIL, self-test found no net to move"
    exit 1
  }
  puts "partition_crossings: self-test moved the driver of $moved into the south strip"
}

# Nets with pins on both sides
set crossing {}
set in_channel 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set low  0
  set high 0
  set xs   {}
  foreach iterm [$net getITerms] {
    set y [pin_y $iterm]
    if {$y < $band_low} { set low 1 }
    if {$y > $band_high} { set high 1 }
    lappend xs [pin_x $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < $band_low} { set low 1 }
    if {[$box yMin] > $band_high} { set high 1 }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$low && $high} {
    set channel [one_channel $xs]
    if {$channel >= 0} {
      lassign [lindex $channels $channel] x_low x_high
      puts [format "partition_crossings: %s runs up the channel from %.3f to %.3f um" [$net getName] \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
      incr in_channel
    } else {
      lappend crossing [$net getName]
    }
  }
}

if {[llength $crossing] > 0} {
  puts "partition_crossings: FAIL, [llength $crossing] nets cross a partition: [lrange $crossing 0 19]"
  exit 1
}
puts "partition_crossings: PASS, no net has pins on both sides of the partitions ([ord::dbu_to_microns $band_low] to [ord::dbu_to_microns $band_high] um) outside one channel, $in_channel nets run up a channel"
