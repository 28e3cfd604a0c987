# ============================================================================
# eco_extract.tcl    Extracted timing and clock edits of the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/common/procs.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set_thread_count $threads

set out_dir      $::env(TOP_BUILD)/eco_extract
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views of all three corners
# ----------------------------------------------------------------------------

# A second round (ECO_SOURCE, ECO_TAG) starts from the first round's
# routed database, and tags its new cells so that no name repeats
set eco_source   [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$::env(TOP_BUILD)/droute/trf_top.odb"}]
set eco_tag      [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : ""}]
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
# The edits are written as a script for the eco stage, which applies them
# to the routed database before it reads this extraction.
set act_limit    55.0
set far_limit    50.0
set typical      [list [sta::find_scene TT]]
set block        [ord::get_db_block]
set edits        [open $out_dir/clock_edits.tcl w]
set count        0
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
  if {$from_sink_buffer} continue
  set far   {}
  set worst 0.0
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set pin    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set slew   0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 3])}]
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $far_limit} {
      lappend far $iterm
      if {[$master isBlock]} {
        set macro 1
      }
    }
  }
  if {$worst <= $act_limit} continue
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
  set master [expr {$macro ? "BUFx12_ASAP7_75t_$primary_vt" : "BUFx4_ASAP7_75t_$primary_vt"}]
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
puts "eco_extract: $count clock nets get a sink buffer"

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
set delays       [open $out_dir/clock_edits.tcl a]
set bypassed     0
foreach inst [$block getInsts] {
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

# ----------------------------------------------------------------------------
# Top register tree delay
# ----------------------------------------------------------------------------

# Where the partitions' flops still trail the top's registers once every
# delay buffer ahead of them is out, a buffer of the same kind goes ahead
# of the free and the gated registers' roots, one step at a time, while the
# partitions still follow both groups at SS and FF. A step is taken as that
# of the last buffer taken out (BUFx4, about 28 ps at SS and 16 ps at FF
# in run T15), or 27 and 15 ps where none was. The eco stage's repair then
# reads the delay itself on the estimate.
if {$bypassed > 0} {
  set top_step $steps
} else {
  set top_step [dict create SS 27.0 FF 15.0]
}
# Root pins of the free and gated registers, by the net that feeds them
set root_pins    [dict create]
dict for {group iterms} [find_roots] {
  if {$group eq "part"} continue
  foreach iterm $iterms {
    dict lappend root_pins [list $group [[$iterm getNet] getName]] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set added        0
for {set step 0} {$step < 8} {incr step} {
  set fits 1
  foreach corner {SS FF} {
    set top [expr {max([dict get $means $corner free], [dict get $means $corner gated])}]
    if {[dict get $means $corner part] - [dict get $top_step $corner] < $top} {
      set fits 0
    }
  }
  if {!$fits || [dict size $root_pins] == 0} break
  set index 0
  dict for {key pins} $root_pins {
    set name clk_top_eco${eco_tag}_${step}_$index
    puts $delays [list clock_root_delay $name $pins]
    # The next step goes ahead of this buffer, on the same net
    dict set root_pins $key [list "$name/A"]
    incr index
  }
  foreach corner {SS FF} {
    foreach group {free gated} {
      dict set means $corner $group [expr {[dict get $means $corner $group] + [dict get $top_step $corner]}]
    }
  }
  incr added
}
close $delays
show "after the top tree delay, estimated" $means
puts "eco_extract: $added delay steps ahead of the top's free and gated registers"
