# ============================================================================
# scan_order.tcl    Scan chains reordered by leaf clock net
# ============================================================================

# Next scan flop after a net, through buffers: the flop whose SI the net
# reaches, or "" where it reaches none. The buffers on the way to that SI
# are appended to the caller's list.
proc scan_successor {net buffers_name {depth 0}} {
  upvar $buffers_name buffers
  if {$depth > 20} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [scan_successor $output buffers [expr {$depth + 1}]]
    if {$found ne ""} {
      lappend buffers $inst
      return $found
    }
  }
  return ""
}

# Each chain keeps its flops, its first and its last, so the scan ports and
# the chain file stay as stitched. The flops between go leaf clock net by
# leaf clock net, latest arrival first, so that a link between leaves never
# captures later than it launches; a leaf within 4 ps of the latest one
# left may go first when it lies nearer. Within a leaf the walk takes the
# nearest flop. Returns the number of links that capture more than 4 ps
# after they launch.
proc reorder_scan_chains {label} {
  set block    [ord::get_db_block]
  set flops    {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Chains as stitched
  set next     [dict create]
  set has_prev [dict create]
  set buffers  {}
  foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set successor [scan_successor $net buffers]
    if {$successor ne ""} {
      dict set next $inst $successor
      dict set has_prev $successor 1
    }
  }
  set chains   {}
  foreach inst $flops {
    if {[dict exists $has_prev $inst] || ![dict exists $next $inst]} continue
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }

  # Buffers on the old links go first, which reconnects their nets
  set buffers [lsort -unique $buffers]
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }

  # Clock arrival of every flop and of every leaf net
  estimate_parasitics -placement
  set arrival  [dict create]
  foreach inst $flops {
    dict set arrival $inst [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }

  set late     0
  set moved    0
  set index    0
  foreach chain $chains {
    set first  [lindex $chain 0]
    set last   [lindex $chain end]
    set leaves [dict create]
    foreach inst [lrange $chain 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set leaf_arrival [dict create]
    dict for {leaf members} $leaves {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [dict get $arrival $inst]}]
      }
      dict set leaf_arrival $leaf [expr {$sum / [llength $members]}]
    }

    # Leaves latest first, the nearest among those within 4 ps
    set order  {}
    lassign [$first getLocation] x y
    while {[dict size $leaves]} {
      set latest -1e9
      dict for {leaf members} $leaves {
        set latest [expr {max($latest, [dict get $leaf_arrival $leaf])}]
      }
      set best {}
      dict for {leaf members} $leaves {
        if {[dict get $leaf_arrival $leaf] < $latest - 4.0} continue
        foreach inst $members {
          lassign [$inst getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
          }
        }
      }
      set leaf    [lindex $best 1]
      set members [dict get $leaves $leaf]
      dict unset leaves $leaf
      while {[llength $members]} {
        set nearest {}
        set position 0
        foreach inst $members {
          lassign [$inst getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $position]
          }
          incr position
        }
        set inst    [lindex $members [lindex $nearest 1]]
        set members [lreplace $members [lindex $nearest 1] [lindex $nearest 1]]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
    lappend order $last

    # Stitch again from the first flop
    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set previous $first
    foreach inst $order {
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_[$previous getId]]
        [$previous findITerm QN] connect $net
      }
      [$inst findITerm SI] connect $net
      if {[dict get $arrival $inst] > [dict get $arrival $previous] + 4.0} {
        incr late
      }
      set previous $inst
    }
    incr moved [llength $order]
    puts [format "%s: scan chain %d of %d flops reordered by leaf clock net" $label $index [llength $chain]]
    incr index
  }

  # Nets that no flop drives any more, from the old links
  foreach net [$block getNets] {
    if {[string match scan_link_* [$net getName]] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts [format "%s: %d scan links rebuilt, %d buffers taken off the old links, %d links capture over 4 ps after launch" \
    $label $moved [llength $buffers] $late]
  return $late
}
