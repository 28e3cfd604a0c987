# ============================================================================
# scan_stitch.tcl    Scan chains of the placed top, by clock domain
# ============================================================================

set out_dir      $::env(TOP_BUILD)/scan_stitch
file mkdir $out_dir
set stage_input  $::env(TOP_PLACE)
source flow/trf_top/open.tcl
source flow/common/procs.tcl
source flow/common/settings.tcl

set block        [ord::get_db_block]
set dbu          [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The reset synchronizers have no scan twin and stay out by their cell
set domains      {clk {} sensor_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc cut {items parts index} {
  set count [llength $items]
  set first [expr {$index * $count / $parts}]
  set last  [expr {($index + 1) * $count / $parts - 1}]
  return [lrange $items $first $last]
}

# A band of flops is walked east along its lower half in 10 um columns and
# back west along its upper half, so that both ends of the chain lie at the
# west edge beside the scan ports
proc loop_order {flops} {
  set column   [ord::microns_to_dbu 10.0]
  set by_y     [lsort -integer -index 2 $flops]
  set order    {}
  foreach half {0 1} {
    set bins {}
    foreach entry [cut $by_y 2 $half] {
      dict lappend bins [expr {[lindex $entry 1] / $column}] $entry
    }
    set keys [lsort -integer [dict keys $bins]]
    if {$half} {
      set keys [lreverse $keys]
    }
    set step 0
    foreach key $keys {
      set direction [expr {$step % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 2 [dict get $bins $key]] {
        lappend order [lindex $entry 0]
      }
      incr step
    }
  }
  return $order
}

# clk flops fill chains 16 to 18 in bands from south to north, and the
# sensor_clk flops chain 19
set core_flops   [lsort -integer -index 2 [dict get $domains clk]]
set chains       {}
for {set j 0} {$j < 3} {incr j} {
  dict set chains [expr {16 + $j}] [loop_order [cut $core_flops 3 $j]]
}
dict set chains 19 [loop_order [dict get $domains sensor_clk]]

# A chain must not end on the first stage of a trf_sync, whose output
# is not yet settled in the sampling clock. Such a flop trades places with
# the one before it.
dict for {chain order} $chains {
  if {[string match *_sync.stage1_reg [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    dict set chains $chain $order
    puts "scan_stitch: chain $chain reordered to end on [[lindex $order end] getName]"
  }
}

# ----------------------------------------------------------------------------
# Release the ties
# ----------------------------------------------------------------------------

# Each SI leaves its tie net, and scan_out[16] to [19] leave the buffers
# that tied them low. Cells left without a load are removed, which is safe
# because no timing has been built in this session.
dict for {chain order} $chains {
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net   [$bterm getNet]
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL" && [llength [$input getITerms]] + [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
  odb::dbNet_destroy $net
}

set removed      0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A port buffer beside each pin, placed at the pin and legalized later
proc port_buffer {bterm name} {
  global port_cell
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] $name]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SDFHx1 has only QN, so every link inverts. A chain of odd length is seen
# inverted at scan_out, one of even length as shifted in.
set chain_file   [open $out_dir/chains.txt w]
set longest      0.0
set wire         0.0
set total        0
dict for {chain order} $chains {
  set bterm  [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $bterm scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$bterm getNet]
  set net    [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net

  set previous {}
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$inst getId]]
      $output connect $net
    }
    if {$previous ne ""} {
      lassign [$inst getLocation] x y
      lassign [$previous getLocation] px py
      set step    [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
      set wire    [expr {$wire + $step}]
      set longest [expr {max($longest, $step)}]
    }
    set previous $inst
  }

  set bterm  [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer $bterm scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net    [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $net
  $bterm connect $net

  set length   [llength $order]
  set polarity [expr {$length % 2 ? "inverted" : "direct"}]
  set domain   [expr {$chain == 19 ? "sensor_clk" : "clk"}]
  puts $chain_file "chain $chain length $length $polarity first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan_stitch: chain $chain ($domain), $length flops, seen $polarity at scan_out\[$chain\]"
  incr total $length
}
close $chain_file

puts [format "scan_stitch: %d flops in %d chains, %d tie cells removed, links %.0f um in all, longest %.1f um" \
  $total [dict size $chains] $removed $wire $longest]

detailed_placement
global_connect
if {[check_supply_pins]} {
  error "scan_stitch: supply pins left unconnected"
}

write_db $out_dir/trf_top.odb
