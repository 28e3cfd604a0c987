# ============================================================================
# slvt_share.tcl    SLVT share of standard cells, one level
# ============================================================================

# Run as: SLVT_INPUT=build/trf_part/place/trf_part.odb openroad -no_splash -exit scripts/slvt_share.tcl
#     or: SLVT_INPUT=build/trf_top/synth/trf_top.v ...

proc stop {text} {
  puts "slvt: FAIL, $text"
  exit 1
}

if {![info exists ::env(SLVT_INPUT)] || ![file isfile $::env(SLVT_INPUT)]} {
  stop "no input [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : {given}}]"
}
set input        $::env(SLVT_INPUT)
set limit        32.0
set blocks       {fakeregfile_64x64 trf_part trf_sensor}

# ============================================================================
# Masters of every instance
# ============================================================================

set masters      {}
set design       ""

if {[string match *.odb $input]} {
  read_db $input
  set block  [ord::get_db_block]
  set design [$block getName]
  foreach inst [$block getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  # Netlists from Yosys and from OpenROAD, one flat module. Every line must
  # be one of the forms below.
  set state  outside
  set number 0
  set source [open $input r]
  while {[gets $source line] >= 0} {
    incr number
    if {$state eq "header"} {
      if {[regexp {\);\s*$} $line]} {
        set state body
      }
      continue
    }
    if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line] || [regexp {^\s*\(\*.*\*\)\s*$} $line]} {
      continue
    }
    if {$state eq "outside"} {
      if {![regexp {^\s*module\s+([\w$]+)} $line -> name]} {
        stop "unparsed line $number of $input: $line"
      }
      if {$design ne ""} {
        stop "$input holds more than one module"
      }
      set design $name
      set state  [expr {[regexp {\);\s*$} $line] ? "body" : "header"}]
      continue
    }
    if {[regexp {^\s*endmodule\y} $line]} {
      set state outside
    } elseif {[regexp {^\s*(input|output|inout|wire|reg|assign)\s.*;\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*\.} $line] || [regexp {^\s*\);\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]} {
      lappend masters $master
    } else {
      stop "unparsed line $number of $input: $line"
    }
  }
  close $source
  if {$state ne "outside"} {
    stop "$input ends inside a module"
  }
}

# ============================================================================
# Count by threshold flavour
# ============================================================================

# Tap, fill and decap cells are left out, as in the placed cell count of
# sign-off. Any master that is neither a kit cell nor a known block fails.
set counts       [dict create L 0 R 0 SL 0]
set physical     0
foreach master $masters {
  if {$master in $blocks} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    stop "master $master is neither a kit cell nor a known block"
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  dict incr counts $flavour
}

set total        [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  stop "no standard cells in $input"
}
set share        [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %s in %s: %d cells (LVT %d, RVT %d, SLVT %d), %d tap, fill and decap left out" \
  $design $input $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical]

if {$share > $limit} {
  stop [format "%s SLVT share %.1f%%, over %.0f%%" $design $share $limit]
}
puts [format "slvt: PASS, %s SLVT share %.1f%%, limit %.0f%%" $design $share $limit]
