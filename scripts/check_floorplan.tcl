# ============================================================================
# check_floorplan.tcl    Partition floorplan and scan targets
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

if {[info exists ::env(CHECK_DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
  set source $::env(CHECK_DB)
}

set block        [ord::get_db_block]
set tech         [[ord::get_db] getTech]
set dbu          [$tech getDbUnitsPerMicron]
set die          [$block getDieArea]
set core         [$block getCoreArea]
set faults       0

proc fail {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it. The outline
# is sized for 54% at synthesis, and placement repair and the split ties add
# a few points, so 54 +/- 3% is accepted.
set target       54.0
set tolerance    3.0
set used         0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_size    [expr {double([$core dx]) * [$core dy]}]
set utilization  [expr {100.0 * $used / $core_size}]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%%, wants %.0f +/- %.0f%%" $utilization $target $tolerance]
}
puts [format "utilization: %.1f%%" $utilization]

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

# Each rule gives a name pattern, the edge, and the part of the width that
# the pins must lie in (fractions from the west end)
set rules {
  {opnd_*     south 0.0 1.0}
  {res_*      south 0.0 1.0}
  {ld_data*   north 0.0 1.0}
  {st_data*   north 0.0 1.0}
  {cmd_*      north 0.8 1.0}
  {ld_push    north 0.8 1.0}
  {st_pop     north 0.8 1.0}
  {clk        north 0.8 1.0}
  {rst_n      north 0.8 1.0}
  {scan_*     north 0.8 1.0}
  {test_mode  north 0.8 1.0}
}

set bus_x        {}
set checked      0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule  {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name follows no interface rule"
    continue
  }
  lassign $rule pattern edge west east

  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pin $name has [llength $pins] shapes"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]

  if {$edge eq "south"} {
    set on_edge [expr {[$box yMin] == [$die yMin]}]
  } else {
    set on_edge [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$on_edge} {
    fail "pin $name is not on the $edge edge"
  }
  set low  [expr {[$die xMin] + $west * [$die dx]}]
  set high [expr {[$die xMin] + $east * [$die dx]}]
  if {$x < $low || $x > $high} {
    fail [format "pin %s at x %.3f um, wants %.3f to %.3f um" $name \
      [expr {double($x) / $dbu}] [expr {$low / $dbu}] [expr {$high / $dbu}]]
  }
  if {[$layer getDirection] ne "VERTICAL"} {
    fail "pin $name is on [$layer getName], which is not a vertical layer"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set bus_x $bus $bit $x
  }
  incr checked
}

# Buses run west to east in column order, bit 0 west
dict for {bus bits} $bus_x {
  set previous -1
  foreach bit [lsort -integer [dict keys $bits]] {
    set x [dict get $bits $bit]
    if {$x <= $previous} {
      fail "pin $bus\[$bit\] breaks the west-to-east column order"
    }
    set previous $x
  }
}
puts "pins: $checked checked"

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

incr faults [check_macros]

# No standard cell comes within 1 um of a macro
set halo         [expr {1.0 * $dbu}]
set macro_boxes  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "macro [$inst getName] is [$inst getOrient], wants R0 or MY"
    }
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $macro_boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "cell [$inst getName] lies in a macro halo"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow routes on M1 to M6, and nothing in the block may use a higher layer
if {$max_route_layer ne "M6"} {
  fail "the flow routes up to $max_route_layer, wants M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is above M6"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop of the partition is a scan flop. Non-scan flops that are
# allowed would be listed here by instance name pattern.
set non_scan_allowed {}
set scan_flops   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    set allowed 0
    foreach pattern $non_scan_allowed {
      if {[string match $pattern [$inst getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      fail "flop [$inst getName] is $master, not a scan flop"
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
}
puts "scan: $scan_flops scan flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults} {
  puts "check_floorplan: FAIL, $faults faults in $source"
  exit 1
}
puts "check_floorplan: PASS, $source"
