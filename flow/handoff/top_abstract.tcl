# ============================================================================
# top_abstract.tcl    Top LEF abstract with the notch obstruction
# ============================================================================

source flow/common/platform.tcl

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set_thread_count $threads

set lef          $::env(HANDOFF_DIR)/lef/trf_top.lef
file mkdir [file dirname $lef]

read_db $::env(TOP_ODB)
set block        [ord::get_db_block]

proc microns {box} {
  lmap value $box {regsub {\.?0+$} [format %.4f [ord::dbu_to_microns $value]] {}}
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch is the obstruction on each routing layer that reaches the die's
# north-east corner
set die          [$block getDieArea]
set notch_layers {M1 M2 M3 M4 M5 M6 M7}
set notch        {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    dict set notch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach layer $notch_layers {
  if {![dict exists $notch $layer]} {
    error "top_abstract: no notch obstruction on $layer in $::env(TOP_ODB)"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $lef

# The bloated obstruction covers the whole die and hides the L. The notch
# rectangle is added on every routing layer, so that the view still shows
# the L.
set handle [open $lef]
set lines  [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set start  [lsearch -exact $lines "  OBS"]
set end    [lsearch -exact -start [expr {max($start, 0)}] $lines "  END"]
if {$start < 0 || $end < 0} {
  error "top_abstract: no OBS section in $lef"
}
set layers {}
set layer  ""
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    dict set layers $layer {}
  } else {
    dict lappend layers $layer [string trim $line]
  }
}

set added 0
foreach layer $notch_layers {
  set rect "RECT  [join [microns [dict get $notch $layer]] { }] ;"
  if {![dict exists $layers $layer] || $rect ni [dict get $layers $layer]} {
    dict lappend layers $layer $rect
    incr added
  }
}

set obs {}
dict for {layer rects} $layers {
  lappend obs "    LAYER $layer ;"
  foreach rect $rects {
    lappend obs "     $rect"
  }
}
set lines  [lreplace $lines [expr {$start + 1}] [expr {$end - 1}] {*}$obs]
set handle [open $lef w]
puts $handle [join $lines "\n"]
close $handle

puts "top_abstract: die [join [microns [list [$die xMax] [$die yMax]]] { x }] um,\
  notch from ([join [lrange [microns [dict get $notch M1]] 0 1] {, }]) on $notch_layers,\
  $added rectangles added"
