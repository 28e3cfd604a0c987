# ============================================================================
# annotation.tcl    Check that the timer holds wire parasitics
# ============================================================================

# Fails the stage unless every driver that has loads is annotated. A driver
# without loads (a tie cell's spare output, an unread port) may stand.
proc check_annotation {stage} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set section    ""
  set unread     0
  set sections   0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      set name [string map {\\ {}} $driver]
      # A driving pin is among its net's pins, a driving port is not
      if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set own 1
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        set own 0
      } else {
        error "$stage: annotation report names $driver, which is neither a pin nor a port"
      }
      if {$section eq "partially unannotated"
          || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > $own)} {
        error "$stage: $driver drives loads without parasitics"
      }
      incr unread
    } elseif {[regexp {^  } $line] && $section eq "partially unannotated"} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "$stage: unparsed annotation line: $line"
    }
  }
  if {$sections != 2} {
    error "$stage: the annotation report lacks its two sections"
  }
  puts "$stage: every driver with loads is annotated ($unread without loads)"
}
