# ============================================================================
# partition_crossings.tcl    Top nets with pins on both sides of a partition
# ============================================================================

# A net with a pin in the south strip and another north of the partitions
# must cross a partition, where no repair buffer can be placed. Every such
# net is listed and the check fails. CROSSINGS_SELFTEST=1 first moves one
# driver of a net north of the partitions into the south strip, and the
# check must then fail on that net.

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
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set low  0
  set high 0
  foreach iterm [$net getITerms] {
    set y [pin_y $iterm]
    if {$y < $band_low} { set low 1 }
    if {$y > $band_high} { set high 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < $band_low} { set low 1 }
    if {[$box yMin] > $band_high} { set high 1 }
  }
  if {$low && $high} {
    lappend crossing [$net getName]
  }
}

if {[llength $crossing] > 0} {
  puts "partition_crossings: FAIL, [llength $crossing] nets cross a partition: [lrange $crossing 0 19]"
  exit 1
}
puts "partition_crossings: PASS, no net has pins on both sides of the partitions ([ord::dbu_to_microns $band_low] to [ord::dbu_to_microns $band_high] um)"
