# ============================================================================
# scan_swap.tcl    Replace plain flops by SDFH scan flops
# ============================================================================

# scan_replace fails on ASAP7, so each DFFHQNxN is rebuilt as SDFHxN by hand.
# Both cells have only QN, so the output net moves over unchanged. SE goes to
# scan_en and SI to a tie-low net until the chains are stitched by location.

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_en_net  [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  error "scan_swap: no scan_en net in [$block getName]"
}

# ----------------------------------------------------------------------------
# Tie-low net for SI
# ----------------------------------------------------------------------------

set tie_master   [$db findMaster $tie_lo_cell]
set tie_inst     [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net      [odb::dbNet_create $block scan_si_low]
[$tie_inst findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_name -> drive vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive} for $old_name"
  }

  set name       [$inst getName]
  set nets       {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every clock gate must open in shift, so its SE is on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_en_net} {
    error "scan_swap: clock gate [$inst getName] has SE off scan_en"
  }
  incr gates
}

puts [format "scan_swap: %d flops swapped to SDFH, %d clock gates on scan_en" $swapped $gates]
