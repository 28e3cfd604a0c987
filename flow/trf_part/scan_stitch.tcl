# ============================================================================
# scan_stitch.tcl    Scan chains and ties of the placed partition
# ============================================================================

source flow/common/open.tcl
source flow/common/procs.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/scan_stitch
file mkdir $out_dir

read_db $build_dir/place/trf_part.odb
source flow/common/settings.tcl

set block        [ord::get_db_block]
set dbu          [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chains       [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------

# Every flop is on clk, so one domain gives all chains
set flops        {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops        [lsort -integer -index 1 $flops]
set total        [llength $flops]

# Chain j takes the jth quarter of the flops from west to east. Within it,
# four columns of equal count are walked south, north, south and north, so
# that both ends of a chain lie in the north band near the control pins.
proc cut {items parts index} {
  set count [llength $items]
  set first [expr {$index * $count / $parts}]
  set last  [expr {($index + 1) * $count / $parts - 1}]
  return [lrange $items $first $last]
}

set columns      4
set orders       {}
for {set j 0} {$j < $chains} {incr j} {
  set strip [cut $flops $chains $j]
  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [cut $strip $columns $c]
    if {$c % 2 == 0} {
      set column [lsort -integer -decreasing -index 2 $column]
    } else {
      set column [lsort -integer -increasing -index 2 $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
  }
  lappend orders $order
}

# ----------------------------------------------------------------------------
# Ties and the tied-off scan outputs
# ----------------------------------------------------------------------------

# The SI tie cells and the tie on scan_out go, since every SI and scan_out
# is driven by the chain from here on
set tie_nets     {}
foreach net [$block getNets] {
  if {[string match scan_si_* [$net getName]]} {
    lappend tie_nets $net
  }
}
set scan_out_net [[$block findBTerm "scan_out\[0\]"] getNet]
lappend tie_nets $scan_out_net
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
  }
}

set removed      0
foreach net $tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      $iterm disconnect
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFHx1 has only QN, so every link inverts. A chain of odd length is seen
# inverted at scan_out, one of even length as shifted in.
set chain_file   [open $out_dir/chains.txt w]
set longest      0.0
set wire         0.0
for {set j 0} {$j < $chains} {incr j} {
  set order [lindex $orders $j]
  set net   [[$block findBTerm "scan_in\[$j\]"] getNet]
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
      set step [expr {double(abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0]) \
                           + abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1])) / $dbu}]
      set wire [expr {$wire + $step}]
      set longest [expr {max($longest, $step)}]
    }
    set previous $inst
  }
  [$block findBTerm "scan_out\[$j\]"] connect $net

  set length   [llength $order]
  set polarity [expr {$length % 2 ? "inverted" : "direct"}]
  puts $chain_file "chain $j length $length $polarity first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan_stitch: chain $j, $length flops, seen $polarity at scan_out\[$j\]"
}
close $chain_file

puts [format "scan_stitch: %d flops in %d chains, %d tie cells removed, links %.0f um in all, longest %.1f um" \
  $total $chains $removed $wire $longest]

# ----------------------------------------------------------------------------
# Write-mask ties
# ----------------------------------------------------------------------------

# One tie on all 64 wmask pins of a macro stopped the detailed router
# (DRT-0255, no path for wmask_tie_net_11 along the pin edge). Every four
# neighbouring pins get a tie of their own, started at their middle. The
# ties left without a load go, which is safe here because no timing has
# been built in this session.
set groups       {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^wmask_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      dict lappend groups "[$inst getName] [expr {$bit / 4}]" $iterm
    }
  }
}
split_ties $groups $tie_hi_cell wmask_bit_tie

set idle         0
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm H] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr idle
  }
}
puts "scan_stitch: [dict size $groups] write-mask ties, $idle idle ties removed"

write_db $out_dir/trf_part.odb
