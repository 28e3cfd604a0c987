# ============================================================================
# clock_ndr.tcl    Double spacing for the clock tree's inner nets
# ============================================================================

# About half of a top clock net's capacitance is coupling to its neighbours
# (0.51 on the detailed route of run T29, 0.40 on its eco route), and the
# neighbours differ from one route to the next. From T29's detailed route to
# its eco route the partitions' trunk lost 8 fF of coupling on its first
# stage and 43 ps at SS to u_part0's clk pin, while the top's free registers
# moved the other way, so that the eco stage's hold repair was made for a
# clock that the final layout did not have (runs/t31_clock_ndr.rst).
# Twice the spacing on the clock layers M4 to M7 keeps most neighbours off
# these nets. The width stays the layers' own: with twice the width as
# well (run T30), the first detailed route left 7,967 violations after five
# passes, against 394 in T29, 7,339 of them RECTONLY on M4 to M7, where a
# wide wire meets a pin's or a via's narrow one. Nets that reach a
# register's or a latch's clock pin keep the default rule: there are about
# 550 of them, short, with ten sinks each, and their pins on M1.

proc clock_ndr_sink {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc assign_clock_ndr {block label} {
  set rule [$block findNonDefaultRule CLOCK_2S]
  if {$rule eq "NULL"} {
    create_ndr -name CLOCK_2S -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M7 *1}
    set rule [$block findNonDefaultRule CLOCK_2S]
  }
  if {$rule eq "NULL"} {
    error "$label: non-default rule CLOCK_2S was not created"
  }
  set assigned 0
  set sink_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_ndr_sink [$iterm getInst]]} {
        set sinks 1
        break
      }
    }
    if {$sinks} {
      incr sink_nets
      continue
    }
    $net setNonDefaultRule $rule
    incr assigned
  }
  if {$assigned == 0} {
    error "$label: no clock net took the rule CLOCK_2S"
  }
  puts "$label: rule CLOCK_2S on $assigned clock nets, $sink_nets register nets keep the default"
  return $assigned
}
