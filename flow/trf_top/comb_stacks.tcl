# ============================================================================
# comb_stacks.tcl    Removal of the comb via stacks outside the macros
# ============================================================================

# The combs of narrow M7 pairs over each partition and the sensor feed the
# macro below through its M6 pins. They run the full die height, and pdngen
# drops an M2 to M7 stack at every rail that they cross in the top's rows.
# Those stacks feed only top cells, which the regular pairs 3 to 6 um away
# also feed, and they wall off M3 to M6 in a band 3.2 um wide: 85 of the
# 263 violations after the tenth detailed route pass of run T17 lay in the
# comb over u_part1 and 14 in those over the sensor and u_part2. Every
# stack whose cut lies in a comb's span is removed; the comb keeps its M6
# to M7 vias over the macros. Returns the number of comb straps and of
# shapes removed.
proc remove_comb_stacks {block} {
  set comb_kinds {via6_7_288_36_1_1_80_80 VIA45_1_4_80_80 VIA34_1_4_80_80 VIA23_1_4_80_80
                  via5_6_24_32_1_1_80_80}
  set comb_spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
            && [$box getDX] == [ord::microns_to_dbu 0.288]} {
          lappend comb_spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        # A stack is its vias and the small pads that pdngen leaves on M3
        # to M6 between them; the top has no other special shape there
        if {[$box isVia]} {
          set via  [$box getTechVia]
          set kind [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
          if {$kind ni $comb_kinds} continue
        } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach span $comb_spans {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  if {[llength $comb_spans] == 0} {
    error "remove_comb_stacks: no comb strap found"
  }
  return [list [llength $comb_spans] $removed]
}
