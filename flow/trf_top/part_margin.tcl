# ============================================================================
# part_margin.tcl    Repair margin for what the partition's view leaves out
# ============================================================================

# The partition's timing view times the partition's own clock tree and
# input paths without the 5% derates that flat timing puts on them, so a
# check at a partition's input pin reads less need at the top than in flat
# timing (review finding DR-50): 7.9 ps of hold at FF on ld_row[1021]_reg
# to u_part3/ld_data[2] in run T32, and at least 16.2 ps of setup at SS on
# core_ok_reg to u_part3 in run T33. The repair stages of the eco round add
# 5% of the partition's mean flop insertion (PART_CLOCKS), at SS for setup
# and at FF for hold, to the uncertainty of the partitions' clk pins. A
# pin's uncertainty takes the place of its clock's, so the clock's 35 ps
# and 8 ps are added here. The caller has read the SDC with propagated
# clocks, and sets and unsets the margins around its repair.

proc part_insertion {corner} {
  set file   $::env(PART_CLOCKS)/clock_$corner.rpt
  set handle [open $file]
  set text   [read $handle]
  close $handle
  if {![regexp {flops \d+ insertion ([0-9.]+)} $text -> value]} {
    error "part_margin: no flop insertion in $file"
  }
  return $value
}

set part_setup_margin [format %.1f [expr {0.05 * [part_insertion SS]}]]
set part_hold_margin  [format %.1f [expr {0.05 * [part_insertion FF]}]]

proc part_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_part* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  if {[llength $pins] != 4} {
    error "part_margin: [llength $pins] partition clk pins found, not 4"
  }
  return $pins
}

# Worst setup slack at the pins of one partition that the margin reaches
proc part_setup_slack {} {
  set ends [find_timing_paths -path_delay max -to [get_cells u_part3] -group_path_count 1]
  if {[llength $ends] == 0} {
    error "part_margin: no setup path ends at u_part3"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup margin on the partitions' clk pins, checked on u_part3's worst path
proc part_margin_setup {} {
  set before [part_setup_slack]
  set_clock_uncertainty -setup [expr {35 + $::part_setup_margin}] [part_clock_pins]
  set after  [part_setup_slack]
  puts [format "part_margin: partition clk pins at %.1f ps of setup uncertainty, u_part3 setup %.1f ps before and %.1f ps after" \
    [expr {35 + $::part_setup_margin}] $before $after]
  if {$before - $after < $::part_setup_margin - 0.5} {
    error "part_margin: the pin setup uncertainty did not apply"
  }
}

proc part_margin_unset {} {
  unset_clock_uncertainty -setup [part_clock_pins]
  unset_clock_uncertainty -hold  [part_clock_pins]
}
