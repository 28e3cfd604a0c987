# ============================================================================
# corners.tcl    Top database and views at the slow and fast corners
# ============================================================================

source flow/common/platform.tcl

# The top routes one layer above the partitions.
set max_route_layer M7

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 6
}

read_db $stage_input

# ----------------------------------------------------------------------------
# Partition views with their clock tree
# ----------------------------------------------------------------------------

# The routed partition's views carry its own clock tree. The placed
# partition's views were written at an ideal clock, with the unbuffered
# clock net as their clock tree path (767 ps and 886 fF at SS), and OpenSTA
# times a block's arcs from its clk pin without that path. A run-time copy
# therefore moves every arc by the partition tree's mean flop arrival
# (PART_INSERTION_SS and _FF): clock to output later, setup earlier and
# hold later. It also gives the clock tree path that value, which the tree
# builder balances against, and the clk pin the load of the partition's
# clock port (PART_CLOCK_LOAD).
proc shift_values {line delay} {
  regexp {^(\s*values\(")(.*)("\);?\s*)$} $line -> head body tail
  set numbers [lmap value [split $body ,] {format %.5f [expr {[string trim $value] + $delay}]}]
  return "$head[join $numbers ,]$tail"
}

set views_dir    $::env(TOP_BUILD)/views
file mkdir $views_dir
set part_views   {}
foreach corner {SS FF} {
  set source [regsub {_SS\.lib$} $::env(PART_LIB) _$corner.lib]
  if {![info exists ::env(PART_INSERTION_$corner)]} {
    dict set part_views $corner $source
    continue
  }
  set delay  $::env(PART_INSERTION_$corner)
  set handle [open $source]
  set lines  [split [read $handle] "\n"]
  close $handle
  set output {}
  set previous ""
  set kind   ""
  set table  ""
  foreach line $lines {
    if {[regexp {timing_type : (\w+);} $line -> kind]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    } elseif {[string match {*values("*} $line]} {
      switch -glob "$kind $table" {
        "rising_edge cell_*"             {set line [shift_values $line $delay]}
        "setup_rising *_constraint"      {set line [shift_values $line -$delay]}
        "hold_rising *_constraint"       {set line [shift_values $line $delay]}
        "*_clock_tree_path cell_*"       {set line [regsub {"[^"]*"} $line "\"$delay\""]}
      }
    } elseif {[regexp {^(\s*capacitance : )[0-9.]+;} $line -> head] && $previous eq "clock : true;"} {
      set line "$head$::env(PART_CLOCK_LOAD);"
    }
    set previous [string trim $line]
    lappend output $line
  }
  set copy   $views_dir/trf_part_${corner}_tree.lib
  set handle [open $copy w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  dict set part_views $corner $copy
}

# ----------------------------------------------------------------------------
# Timing views of both corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session
source $platform_dir/liberty_suppressions.tcl
set corners      {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set lower [string tolower $corner]
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [regsub {_ss\.lib$} $::env(SENSOR_LIB) _$lower.lib]
  read_liberty -corner $corner [dict get $part_views $corner]
}
puts "corners: partition views [dict values $part_views]"
