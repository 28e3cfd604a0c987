# ============================================================================
# hold_classes.tcl    Hold and repair buffers classed by the path served
# ============================================================================

# Run as, for one level at one corner:
#   CLASS_LEVEL=trf_top CLASS_DB=build/trf_top/final/trf_top.odb \
#   CLASS_SPEF=build/signoff/trf_top/parasitics/FF.spef CLASS_OUT=build/hold_classes/top \
#   PART_LIB=... SENSOR_LIB=... openroad -no_splash -exit scripts/hold_classes.tcl
# Without CLASS_SPEF the parasitics are the placement estimate.

source flow/common/platform.tcl

proc stop {text} {
  puts "hold_classes: FAIL, $text"
  exit 1
}

foreach name {CLASS_LEVEL CLASS_DB CLASS_OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level        $::env(CLASS_LEVEL)
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set lower        [string tolower $corner]
set out_dir      $::env(CLASS_OUT)
file mkdir $out_dir
if {![file isfile $::env(CLASS_DB)]} {
  stop "no database $::env(CLASS_DB)"
}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Views, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(CLASS_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
switch $level {
  trf_part {
    foreach lib $macro_libs {
      read_liberty $lib
    }
    set sdc constraints/trf_part_func.sdc
  }
  trf_top {
    read_liberty [regsub {_ss\.lib$} $::env(SENSOR_LIB) _$lower.lib]
    read_liberty [regsub {_SS\.lib$} $::env(PART_LIB) _$corner.lib]
    set sdc constraints/trf_top_func.sdc
  }
  default {
    stop "unknown level $level"
  }
}

if {[info exists ::env(CLASS_SPEF)]} {
  if {![file isfile $::env(CLASS_SPEF)]} {
    stop "no parasitics $::env(CLASS_SPEF)"
  }
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted ([file tail $::env(CLASS_SPEF)])"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The flow repairs hold with the scan enable and test mode free, so that
# the shift paths are repaired too. CLASS_SCAN_FREE=1 times them so.
if {[info exists ::env(CLASS_SCAN_FREE)] && $::env(CLASS_SCAN_FREE)} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

set block        [ord::get_db_block]

# ----------------------------------------------------------------------------
# Buffer kinds
# ----------------------------------------------------------------------------

# Names as in scripts/cell_count.tcl
proc buffer_kind {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return ""
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]+$|^scan_(in|out)_buffer_[0-9]+$} $name]} {
    return port
  }
  if {[regexp {^(wire|load_slew|place|rebuffer|split|max_length)[0-9]+$} $name]} {
    return repair
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Path ends of a buffer
# ----------------------------------------------------------------------------

# Instance pin name, as the timer and the odb name it
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks beyond a buffer's output, through further repair buffers
proc sinks_of {inst} {
  set found {}
  set queue [list [[output_iterm $inst] getNet]]
  set seen  {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[buffer_kind $load] ne ""} {
        lappend queue [[output_iterm $load] getNet]
      } else {
        lappend found [list pin [iterm_name $iterm]]
      }
    }
  }
  return $found
}

# Source ahead of a buffer's input, through further repair buffers
proc source_of {inst} {
  set net [[input_iterm $inst] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return {none ""}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {[buffer_kind $inst] eq ""} {
      return [list pin [iterm_name $driver]]
    }
    set net [[input_iterm $inst] getNet]
  }
  return {none ""}
}

# Ports and partition pins go by prefix (res_*), a lone name as it is
proc name_group {name} {
  if {[regexp {^([a-z]+_)} $name -> prefix]} {
    return "$prefix*"
  }
  return $name
}

# Kind of one end of a path at this level
proc end_kind {side kind name} {
  global level
  if {$kind eq "none"} {
    return "undriven"
  }
  if {$kind eq "port"} {
    return "port [name_group $name]"
  }
  set inst_name [file dirname $name]
  set pin       [file tail $name]
  set inst      [[ord::get_db_block] findInst $inst_name]
  set master    [[$inst getMaster] getName]
  if {$master eq "trf_part"} {
    return "partition [name_group $pin]"
  }
  if {$master eq "trf_sensor"} {
    return "sensor"
  }
  if {[string match fakeregfile* $master]} {
    return "macro [regsub {\[[0-9]+\]$} $pin {}]"
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    if {$side eq "end" && $pin eq "SI"} {
      return "register SI"
    }
    if {$side eq "end" && $pin eq "SE"} {
      return "register SE"
    }
    if {[regexp {sync} $inst_name]} {
      return "synchronizer"
    }
    return "register"
  }
  return "logic"
}

# Class of a path from its two ends
proc path_class {from to} {
  if {$from eq "register" && $to eq "register SI"} {
    return "scan link"
  }
  if {[string match "port scan_*" $from] && $to eq "register SI"} {
    return "scan port to scan input"
  }
  if {$to eq "register SI"} {
    set to "register"
  }
  if {$from eq "synchronizer" || $to eq "synchronizer" || $from eq "sensor" || $to eq "sensor"} {
    return "sensor or synchronizer ($from to $to)"
  }
  return "$from to $to"
}

# ----------------------------------------------------------------------------
# Buffers by class
# ----------------------------------------------------------------------------

# Each buffer takes the class of the paths through it, or the word mixed
# with the classes where they differ. Its endpoints are kept for timing.
# A hold buffer with a gate at either end is classed later by its worst
# path.
set buffers      [dict create]
set endpoints    [dict create]
set through      {}
foreach inst [$block getInsts] {
  set kind [buffer_kind $inst]
  if {$kind eq "" || ![$inst isPlaced]} continue
  lassign [source_of $inst] from_kind from_name
  set from    [end_kind start $from_kind $from_name]
  set classes {}
  set gate    [expr {$from eq "logic"}]
  foreach sink [sinks_of $inst] {
    lassign $sink to_kind to_name
    set to    [end_kind end $to_kind $to_name]
    set class [path_class $from $to]
    if {$class ni $classes} {
      lappend classes $class
    }
    if {$to eq "logic"} {
      set gate 1
    } elseif {$kind eq "hold"} {
      dict set endpoints $to_name $class
    }
  }
  if {$kind eq "hold" && $gate} {
    lappend through $inst
    continue
  }
  if {[llength $classes] == 0} {
    set class "no load"
  } elseif {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class "mixed"
  }
  dict lappend buffers $kind $class
}

# One search a buffer, whose path ends are used up before the next
proc pin_kind {side pin} {
  if {[$pin is_top_level_port]} {
    return [end_kind $side port [get_full_name $pin]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name "[$inst getName]/[get_name [$pin port]]"
  return [end_kind $side pin $name]
}

puts "hold_classes: [llength $through] hold buffers beside gates, classed by their worst path"
foreach inst $through {
  set pin  [sta::find_pin "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"]
  set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    dict lappend buffers hold "no path"
    continue
  }
  set end    [lindex $ends 0]
  set class  [path_class [pin_kind start [[lindex [get_property $end points] 0] pin]] [pin_kind end [$end pin]]]
  dict lappend buffers hold "$class, beyond a gate"
  set inst_pin [$end pin]
  if {[$inst_pin is_top_level_port]} {
    set name [get_full_name $inst_pin]
  } else {
    set name "[[sta::sta_to_db_inst [$inst_pin instance]] getName]/[get_name [$inst_pin port]]"
  }
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name "$class, beyond a gate"
  }
}

# ----------------------------------------------------------------------------
# Hold need of the endpoints
# ----------------------------------------------------------------------------

# The worst hold path to each endpoint that a hold buffer serves gives the
# launch and capture clock arrivals, the common path credit and the delay
# of the hold buffers on it. The need before repair is the slack less that
# delay, taken from the same path, so it holds only where no other path
# takes over once the buffers are gone. The launch arrival is that of the
# path's first point: a register's clock pin, or an input port's delay
# from the reference register. The credit is what the timer's common path
# pessimism removal gives back, with the hold uncertainty of both clocks.
set hold_uncertainty 8.0

# The launching instance's clock pin, or an empty name at an input port.
# Its early arrival is read only once the path ends are used up, because
# a pin property query frees them.
proc launch_clock_pin {point} {
  set pin [$point pin]
  if {![$pin is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach clock {CLK clk} {
      if {[$inst findITerm $clock] ne "NULL"} {
        return "[$inst getName]/$clock"
      }
    }
  }
  return ""
}

# The port's arrival counts from its reference register
proc launch_arrival {clock_pin arrival} {
  if {$clock_pin eq ""} {
    return $arrival
  }
  return [get_property [sta::find_pin $clock_pin] arrival_min_rise]
}

proc is_hold_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

set pins         {}
dict for {name class} $endpoints {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    lappend pins $pin
  }
}
set timed        [dict create]
if {[llength $pins]} {
  puts "hold_classes: [llength $pins] endpoints to time"
  set ends [find_timing_paths -to $pins -path_delay min \
    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
  puts "hold_classes: [llength $ends] path ends"
  foreach end $ends {
    set name     [string map {\\ ""} [get_full_name [get_property $end endpoint]]]
    set slack    [sta::time_sta_ui [$end slack]]
    set capture  [sta::time_sta_ui [$end target_clk_delay]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set margin   [sta::time_sta_ui [$end margin]]
    set credit   [expr {$capture + $hold_uncertainty + $margin - $required}]
    set points   [get_property $end points]
    set launch   [list [launch_clock_pin [lindex $points 0]] [sta::time_sta_ui [[lindex $points 0] arrival]]]
    set held     0.0
    set previous ""
    foreach point $points {
      set pin [$point pin]
      if {$previous ne "" && ![$pin is_driver] } {
        set previous ""
      }
      if {[$pin is_driver] && [is_hold_pin $pin] && $previous ne ""} {
        set held [expr {$held + [sta::time_sta_ui [$point arrival]] - $previous}]
      }
      if {![$pin is_driver] && [is_hold_pin $pin]} {
        set previous [sta::time_sta_ui [$point arrival]]
      }
    }
    dict set timed $name [list $slack $launch $capture $credit $margin $held]
  }
  dict for {name values} $timed {
    dict set timed $name [lreplace $values 1 1 [launch_arrival {*}[lindex $values 1]]]
  }
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Hold need of every endpoint
# ----------------------------------------------------------------------------

# On a database before hold repair, every endpoint under the repair's
# margin (CLASS_MARGIN, 5 ps by default) is classed by its worst path's
# ends, with the slack as its need
set margin_ps    [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 5.0}]
set needs        [dict create]
set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
  -group_path_count 1000000 -endpoint_path_count 1]
puts "hold_classes: [llength $ends] endpoints under $margin_ps ps of hold slack"
foreach end $ends {
  set points [get_property $end points]
  set from   [pin_kind start [[lindex $points 0] pin]]
  set to     [pin_kind end [$end pin]]
  set class  [path_class $from $to]
  set slack  [sta::time_sta_ui [$end slack]]
  set launch [list [launch_clock_pin [lindex $points 0]] [sta::time_sta_ui [[lindex $points 0] arrival]]]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set credit [expr {$capture + $hold_uncertainty + [sta::time_sta_ui [$end margin]] - [sta::time_sta_ui [$end data_required_time]]}]
  dict lappend needs $class [list $launch $capture [expr {$slack - $margin_ps}] $credit]
}
dict for {class rows} $needs {
  dict set needs $class [lmap row $rows {lreplace $row 0 0 [launch_arrival {*}[lindex $row 0]]}]
}

set handle       [open $out_dir/needs.txt w]
puts $handle "hold_classes: $level in $::env(CLASS_DB) at $corner, $parasitics, endpoints under $margin_ps ps"
set total        0
foreach class [lsort [dict keys $needs]] {
  set rows    [dict get $needs $class]
  set need    [lmap row $rows {lindex $row 2}]
  incr total [llength $rows]
  puts $handle [format "need     %-52s %7d  launch %6.1f  capture %6.1f  crpr %5.1f  need mean %6.1f worst %6.1f sum %9.0f" \
    $class [llength $rows] [mean [lmap row $rows {lindex $row 0}]] [mean [lmap row $rows {lindex $row 1}]] \
    [mean [lmap row $rows {lindex $row 3}]] [mean $need] [tcl::mathfunc::min {*}$need] [tcl::mathop::+ {*}$need]]
}
puts $handle [format "need     %-52s %7d" total $total]
close $handle

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle       [open $out_dir/endpoints.csv w]
puts $handle "endpoint,class,slack_ps,launch_ps,capture_ps,crpr_ps,hold_delay_ps,need_ps"
set stats        [dict create]
dict for {name class} $endpoints {
  set name [string map {\\ ""} $name]
  if {![dict exists $timed $name]} {
    dict lappend stats $class untimed
    continue
  }
  lassign [dict get $timed $name] slack launch capture credit margin held
  set need [expr {$slack - $held}]
  puts $handle [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $name $class $slack $launch $capture $credit $held $need]
  dict lappend stats $class [list $launch $capture $need $held $credit]
}
close $handle

set handle       [open $out_dir/classes.txt w]
puts $handle "hold_classes: $level in $::env(CLASS_DB) at $corner, $parasitics"
foreach kind {hold port repair} {
  if {![dict exists $buffers $kind]} {
    puts $handle [format "%-8s %-52s %7d" $kind "all" 0]
    continue
  }
  set counts [dict create]
  foreach class [dict get $buffers $kind] {
    dict incr counts $class
  }
  set total 0
  foreach class [lsort [dict keys $counts]] {
    set count [dict get $counts $class]
    incr total $count
    set line [format "%-8s %-52s %7d" $kind $class $count]
    if {$kind eq "hold" && [dict exists $stats $class]} {
      set rows     [lsearch -all -inline -not [dict get $stats $class] untimed]
      set untimed  [expr {[llength [dict get $stats $class]] - [llength $rows]}]
      set launch   [lmap row $rows {lindex $row 0}]
      set capture  [lmap row $rows {lindex $row 1}]
      set need     [lmap row $rows {lindex $row 2}]
      set credit   [lmap row $rows {lindex $row 4}]
      if {[llength $rows]} {
        append line [format "  ends %6d  launch %6.1f  capture %6.1f  crpr %5.1f  need mean %6.1f worst %6.1f" \
          [llength $rows] [mean $launch] [mean $capture] [mean $credit] [mean $need] [tcl::mathfunc::min {*}$need]]
      }
      if {$untimed} {
        append line "  untimed $untimed"
      }
    }
    puts $handle $line
  }
  puts $handle [format "%-8s %-52s %7d" $kind "total" $total]
}
close $handle

foreach file {classes.txt needs.txt} {
  set handle [open $out_dir/$file]
  puts [read $handle]
  close $handle
}
if {[dict size $endpoints] && [dict size $timed] == 0} {
  stop "no endpoint of a hold buffer was timed"
}
puts "hold_classes: done"
