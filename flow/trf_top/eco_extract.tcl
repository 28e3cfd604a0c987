# ============================================================================
# eco_extract.tcl    Extracted timing and clock edits of the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

source flow/trf_top/eco_round.tcl
set out_dir      $eco_extract_dir
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views of all three corners
# ----------------------------------------------------------------------------

read_db $eco_source
source $platform_dir/liberty_suppressions.tcl
set corners      {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set lower [string tolower $corner]
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [regsub {_ss\.lib$} $::env(SENSOR_LIB) _$lower.lib]
  read_liberty -corner $corner [regsub {_SS\.lib$} $::env(PART_LIB) _$corner.lib]
}
source flow/common/settings.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# This session writes no database, because extract_parasitics drops the
# router's patches from the wires that it reads.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/trf_top.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/trf_top.spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

puts -nonewline "eco_extract: routed (func)"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts -nonewline [format " %s setup %.1f hold %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts ""
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out_dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out_dir/setup.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt

# The threshold swap stage makes no clock edit
if {$eco_round == 3} {
  exit
}

# ----------------------------------------------------------------------------
# Clock sinks over the slew limit
# ----------------------------------------------------------------------------

# Sign-off holds every register and partition clock pin to 60 ps at TT.
# Where a clock net's sinks pass 55 ps, the sinks over 50 ps get a buffer
# of their own at their centre, so that the far wire is driven afresh.
# Where the net's driver is a tree buffer, the new buffer is of the same
# cell and hangs on the driver's input net, beside the driver: the far
# sinks stay at the same level of the tree. A buffer in series behind the
# driver put them a buffer's delay late, and the register port's 24
# registers on such a leaf sat 67.4 ps after the mean arrival against
# 55.6 ps (run T19). A net driven by another cell (a clock gate, an input)
# keeps the buffer in series.
# A clock gate's CLK pin is left alone. Sign-off's slew bar holds the
# registers' clock pins, and the gate's own pin is held only to Liberty's
# limit, which a leaf wire stays far under. The gate's arrival, however, is
# that of every register behind it, and the tree builder may reach it
# through a long wire on purpose, to balance its group. In run T34 a split
# at g_store[2]'s store gate cut 120 um of leaf wire, so the gate's clock
# came 63 ps earlier at SS (441.8 to 378.3 ps) and its 256 port registers
# sat 71.8 ps before the mean arrival against 55.6 ps.
# The edits are written as a script for the eco stage, which applies them
# to the routed database before it reads this extraction.
set act_limit    55.0
set far_limit    50.0
set typical      [list [sta::find_scene TT]]
set block        [ord::get_db_block]
set edits        [open $out_dir/clock_edits.tcl w]
set count        0
set pin_count    0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  # A net that an earlier round's sink buffer drives already starts at its
  # sinks' centre, and another buffer there would shorten no wire (run
  # T18's partition branch nets, 95.8 and 136.4 ps at the partitions' clk
  # pins, which sign-off does not count as clock pins)
  set from_sink_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_sink_eco* [[$iterm getInst] getName]]} {
      set from_sink_buffer 1
    }
  }
  set far   {}
  set far_blocks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set pin    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set slew   0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 3])}]
    }
    if {[$master isBlock]} {
      if {$slew > $far_limit} {
        lappend far_blocks $iterm
      }
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $far_limit} {
      lappend far $iterm
    }
  }

  # A partition's clk pin over the far limit gets a BUFx12 of its own just
  # outside the pin, in series. Both partition branch nets of run T20 had
  # two pins 160 um apart, and one sink buffer midway left 189 to 208 ps
  # at the pins. The views take the partition's insertion from the pin as
  # characterised, so the pin must see a short, strongly driven wire.
  foreach iterm $far_blocks {
    set box    [$iterm getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [[$iterm getInst] getBBox]
    if {[$box yMax] >= [$outline yMax]} {
      set y [expr {[$outline yMax] + 1500}]
    } elseif {[$box yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] - 1500 - 270}]
    } elseif {[$box xMax] >= [$outline xMax]} {
      set x [expr {[$outline xMax] + 1500}]
    } else {
      set x [expr {[$outline xMin] - 1500 - 2000}]
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $edits [list clock_sink_buffer [$net getName] BUFx12_ASAP7_75t_$primary_vt $x $y [list $name]]
    puts [format "eco_extract: clock net %s, partition pin %s gets a BUFx12 in series at (%.2f, %.2f) um" \
      [$net getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr pin_count
  }

  if {$from_sink_buffer || $worst <= $act_limit} continue
  set sum_x 0
  set sum_y 0
  set names {}
  foreach iterm $far {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  set master BUFx4_ASAP7_75t_$primary_vt
  set kind   in_series
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set upstream [[$driver findITerm A] getNet]
    if {$upstream ne "NULL" && [$upstream getSigType] eq "CLOCK"} {
      set kind   beside_driver
      set master [[$driver getMaster] getName]
    }
  }
  if {$kind eq "beside_driver"} {
    puts $edits [list clock_sink_split [$net getName] $master $x $y $names]
  } else {
    puts $edits [list clock_sink_buffer [$net getName] $master $x $y $names]
  }
  puts [format "eco_extract: clock net %s, worst sink slew %.1f ps, %d sinks over %.0f ps get a %s %s at (%.2f, %.2f) um" \
    [$net getName] $worst [llength $far] $far_limit $master [string map {_ " "} $kind] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr count
}
close $edits
puts "eco_extract: $count clock nets get a sink buffer, $pin_count partition clock pins a buffer of their own"

# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------

# The tree stage put delay buffers ahead of the partitions' clock pins to
# meet the top's registers on global route parasitics. On the routed
# extraction of run T15 the partitions' flops trailed the free registers
# by 38 ps at SS and 44 ps at FF, and their inputs missed hold. A delay
# buffer is taken out while the partitions still follow the free
# registers at SS and FF, which keeps the setup of the paths into them.
source flow/trf_top/clock_groups.tcl
set gated_flops  [find_gated_flops]
set means        [group_means]
show "extracted" $means

# The eco round makes no clock delay edit: the partition bypass below, the
# top bypass and the top's delay steps are all off. The eco stage repairs
# hold on a view in which each net that an edit touched takes the
# placement estimate, and on T31 its one delay step, meant to bring the
# gated registers 15 ps later at FF, read them 43 ps earlier there, so the
# repair served a clock that the route did not give (review finding
# DR-48, scripts/eco_clock_view.py). With the spacing rule of
# flow/trf_top/clock_ndr.tcl, T31's detailed route left the three group
# means within 23.4 ps at SS and 12.5 ps at FF without any edit, and its
# port registers within 41 ps of the top's mean at SS.
set clock_delay_edits 0
set delays       [open $out_dir/clock_edits.tcl a]
set bypassed     0
foreach inst [expr {$clock_delay_edits ? [$block getInsts] : {}}] {
  if {![string match clk_delay_* [$inst getName]] || [sink_kinds $inst] ne "part"} continue
  set fits 1
  set steps {}
  foreach corner {SS FF} {
    set step [expr {[pin_arrival [$inst getName]/Y $corner] - [pin_arrival [$inst getName]/A $corner]}]
    dict set steps $corner $step
    if {[dict get $means $corner part] - $step < [dict get $means $corner free]} {
      set fits 0
    }
  }
  if {!$fits} continue
  foreach corner {SS FF} {
    dict set means $corner part [expr {[dict get $means $corner part] - [dict get $steps $corner]}]
  }
  puts $delays [list clock_delay_bypass [$inst getName]]
  puts [format "eco_extract: %s taken out of the partitions' clock, %.1f ps at SS and %.1f ps at FF" \
    [$inst getName] [dict get $steps SS] [dict get $steps FF]]
  incr bypassed
}
show "after the bypass, estimated" $means
puts "eco_extract: $bypassed partition clock delay buffers taken out"

# The tree stage delays the top's register groups to meet the partitions'
# flops on the placement estimate. Where the route brings the partitions'
# clock in earlier than that estimate, as the double-width trunk of
# flow/trf_top/clock_ndr.tcl may, those delay buffers stand between the
# groups, and a buffer is taken out of one group at a time while that
# shrinks the spread of the three group means at SS and FF, the measure by
# which the steps below are added. A group that loses a buffer here gets
# no step below.
proc two_corner_spread {means} {
  set worst 0.0
  foreach corner {SS FF} {
    set values [dict values [dict get $means $corner]]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}
set top_bypassed [dict create]
for {set round 0} {$clock_delay_edits && $round < 8} {incr round} {
  set best       ""
  set best_spread [two_corner_spread $means]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_delay_* $name] || [dict exists $top_bypassed $name]} continue
    set kinds [sink_kinds $inst]
    if {[llength $kinds] != 1 || [lindex $kinds 0] eq "part"} continue
    set group [lindex $kinds 0]
    set trial $means
    set inst_steps {}
    foreach corner {SS FF} {
      set step [expr {[pin_arrival $name/Y $corner] - [pin_arrival $name/A $corner]}]
      dict set inst_steps $corner $step
      dict set trial $corner $group [expr {[dict get $trial $corner $group] - $step}]
    }
    set trial_spread [two_corner_spread $trial]
    if {$trial_spread < $best_spread - 1.0} {
      set best        [list $name $group $trial $inst_steps]
      set best_spread $trial_spread
    }
  }
  if {$best eq ""} break
  lassign $best name group means inst_steps
  dict set top_bypassed $name $group
  puts $delays [list clock_delay_bypass $name]
  puts [format "eco_extract: %s taken out of the %s registers' clock, %.1f ps at SS and %.1f ps at FF, spread %.1f ps" \
    $name $group [dict get $inst_steps SS] [dict get $inst_steps FF] $best_spread]
}
show "after the top bypass, estimated" $means
puts "eco_extract: [dict size $top_bypassed] top register delay buffers taken out"

# ----------------------------------------------------------------------------
# Top register tree delay
# ----------------------------------------------------------------------------

# A buffer of the same kind goes ahead of the roots of one group of the
# top's registers, free or gated, one step at a time, while that shrinks
# the spread of the three group means at SS and FF. The groups are stepped
# apart because they drift apart: on run T20's final extraction the gated
# registers led the free ones by 45 ps at SS and 7 ps at FF, and a step
# ahead of both left that lead in place. A step is taken as that of the
# last buffer taken out (BUFx4, about 28 ps at SS and 16 ps at FF in run
# T15), or 27 and 15 ps where none was. The eco stage's repair then reads
# the delay itself on the estimate.
if {$bypassed > 0} {
  set top_step $steps
} else {
  set top_step [dict create SS 27.0 FF 15.0]
}
# Root pins of the free and gated registers, by the net that feeds them
set root_pins    [dict create free {} gated {}]
dict for {group iterms} [find_roots] {
  if {$group eq "part"} continue
  foreach iterm $iterms {
    set net_name [[$iterm getNet] getName]
    set pins     {}
    if {[dict exists $root_pins $group $net_name]} {
      set pins [dict get $root_pins $group $net_name]
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set root_pins $group $net_name $pins
  }
}
set added        0
for {set step 0} {$clock_delay_edits && $step < 8} {incr step} {
  set best       ""
  set best_means $means
  set best_spread [two_corner_spread $means]
  foreach group {gated free} {
    if {[dict size [dict get $root_pins $group]] == 0} continue
    if {$group in [dict values $top_bypassed]} continue
    set trial $means
    foreach corner {SS FF} {
      dict set trial $corner $group [expr {[dict get $trial $corner $group] + [dict get $top_step $corner]}]
    }
    set trial_spread [two_corner_spread $trial]
    if {$trial_spread < $best_spread - 1.0} {
      set best        $group
      set best_means  $trial
      set best_spread $trial_spread
    }
  }
  if {$best eq ""} break
  set index 0
  dict for {net_name pins} [dict get $root_pins $best] {
    set name clk_top_eco${eco_tag}_${best}_${step}_$index
    puts $delays [list clock_root_delay $name $pins]
    # The next step goes ahead of this buffer, on the same net
    dict set root_pins $best $net_name [list "$name/A"]
    incr index
  }
  puts [format "eco_extract: a delay step ahead of the %s registers, spread %.1f ps at SS and FF" $best $best_spread]
  set means $best_means
  incr added
}
close $delays
show "after the top tree delay, estimated" $means
puts "eco_extract: $added delay steps ahead of the top's register groups"

# ----------------------------------------------------------------------------
# Hold cells on paths that miss setup
# ----------------------------------------------------------------------------

# The first round of run T20 met the op_data input budgets at FF with four
# HB4xp67 cells a path, against a reference register 54 ps ahead of the
# mean arrival at FF. After the route those paths missed setup by 47.2 ps
# at SS and kept 158.6 ps of hold at FF. A hold cell on a path under the
# setup margin at SS is taken out where every path through its output
# keeps the hold margin at each corner without it. A cell on a port's net
# stays, since that net keeps its extraction.
set hold_margin  20
set setup_margin 5
# A cell's delay is taken at its slowest, the late delay at SS, at every
# corner, since the timing arcs give one early and one late figure
proc late_delay {name} {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  return [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}
set trimmed      [dict create]
set trim_edits   [open $out_dir/clock_edits.tcl a]
# The paths are read first, since each later search frees them
set setup_paths  {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $setup_margin] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[string match HB* [get_property $inst ref_name]]} {
      lappend cells [get_full_name $inst]
    }
  }
  lappend setup_paths [list [get_full_name [$path_end pin]] $cells]
}
foreach entry $setup_paths {
  lassign $entry endpoint cells
  set removed 0.0
  foreach name $cells {
    set delay [late_delay $name]
    if {[dict exists $trimmed $name]} {
      set removed [expr {$removed + $delay}]
      continue
    }
    set source [[[ord::get_db_block] findInst $name] findITerm A]
    if {[llength [[$source getNet] getBTerms]] > 0} continue
    set fits 1
    foreach corner $corners {
      set hold [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner $corner]
      if {[llength $hold] == 0} continue
      if {[sta::time_sta_ui [[lindex $hold 0] slack]] - $removed - $delay < $hold_margin} {
        set fits 0
      }
    }
    if {!$fits} continue
    dict set trimmed $name 1
    set removed [expr {$removed + $delay}]
    puts $trim_edits [list hold_cell_bypass $name]
    puts [format "eco_extract: hold cell %s taken off %s, %.1f ps" $name $endpoint $delay]
  }
}
close $trim_edits
puts "eco_extract: [dict size $trimmed] hold cells taken off paths under the setup margin"
