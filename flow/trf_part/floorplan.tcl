# ============================================================================
# floorplan.tcl    Partition outline, macros, pins and taps
# ============================================================================

source flow/common/open.tcl
source flow/common/procs.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/floorplan
file mkdir $out_dir

read_verilog $build_dir/synth/trf_part.v
link_design trf_part

set block        [ord::get_db_block]
set db           [ord::get_db]
set dbu          [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/trf_part/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline from the netlist
# ----------------------------------------------------------------------------

# Core area = (cell area + macro area) / utilization, with the plan's aspect
# ratio of 152 by 87 um. Scan flops are counted at their own size.
set cell_area    0.0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

set utilization  0.54
set aspect       [expr {87.0 / 152.0}]
set site_width   0.054
set row_height   0.270
set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set core_width   [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height  [expr {$row_height * round($core_area / $core_width / $row_height)}]

# The margin keeps the M5 straps clear of the edge pins
set margin       1.080
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, target utilization %.0f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

# ABC's buffers are sized without wires. They go now, and repair after
# global placement buffers the long and wide nets by location.
remove_buffers

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/common/settings.tcl

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# Group j holds bits [64j+63:64j] of all four banks and fills one quarter of
# the width. Its two pairs are stacked, banks 0 and 1 below, 2 and 3 above,
# the even bank mirrored (MY) on the west so that both pin edges face the
# channel between them. Neighbouring groups meet back to back.
set macro_width  8.360
set macro_height 28.000
set slot_width   [expr {$core_width / 4}]
set channel      [expr {$slot_width - 2 * $macro_width}]

# South and north bands share the height left by the macros in proportion to
# the flops that belong to each. Operand and result registers go south, the
# load, copy and store buffers and the command register north.
set south_flops  0
set north_flops  0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(opnd_|res_stage)} $name]} {
    incr south_flops
  } elseif {[regexp {^(g_load|g_store|copy_entry|st_data|cmd_)} $name]} {
    incr north_flops
  }
}
if {$south_flops == 0 || $north_flops == 0} {
  error "floorplan: no flops found by name for one of the bands"
}
set band_height  [expr {$core_height - 2 * $macro_height}]
set south_height [expr {$row_height * round($band_height * $south_flops / ($south_flops + $north_flops) / $row_height)}]
set macro_bottom [expr {$margin + $south_height}]

puts [format "floorplan: %d south and %d north flops, south band %.2f um, north band %.2f um, channel %.2f um" \
  $south_flops $north_flops $south_height [expr {$band_height - $south_height}] $channel]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # Verilog escapes survive in the names (g_bank\[0\].g_group\[1\])
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[(\d)\]\.g_group\[(\d)\]} $name -> bank group]} {
    error "floorplan: macro [$inst getName] has no bank and group in its name"
  }
  set slot_left [expr {$margin + $group * $slot_width}]
  set y         [expr {$macro_bottom + ($bank / 2) * $macro_height}]
  if {$bank % 2 == 0} {
    set x      $slot_left
    set orient MY
  } else {
    set x      [expr {$slot_left + $slot_width - $macro_width}]
    set orient R0
  }
  # Snap to the site grid so that the cut rows end on whole sites
  set x [expr {$site_width * round($x / $site_width)}]
  # Snap up to the M4 track pitch, so that every M4 pin lies on a track.
  # Off the tracks the detailed router found no path to them (DRT-0255).
  set y [expr {0.048 * ceil($y / 0.048 - 1e-6)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "floorplan: $placed macros placed"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North and south pins sit on M5 tracks (offset 0.012, pitch 0.048)
set track_offset 0.012
set track_pitch  0.048
set pin_size     [list 0.024 0.300]
set pin_count    0

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc put_pin {name track edge} {
  global track_offset track_pitch pin_size die_height pin_count
  set x [format %.3f [expr {$track_offset + $track * $track_pitch}]]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size $pin_size -force_to_die_boundary
  incr pin_count
}

set tracks       [expr {int(($die_width - $track_offset) / $track_pitch)}]

# South edge: opnd_a, opnd_b and res bit k side by side, bit 0 west
set south_step   [expr {$tracks / 257}]
set south_first  [expr {($tracks - 257 * $south_step) / 2}]
set third        [expr {$south_step / 3}]
for {set bit 0} {$bit < 256} {incr bit} {
  set track [expr {$south_first + $bit * $south_step}]
  put_pin "opnd_a_data\[$bit\]" $track south
  put_pin "opnd_b_data\[$bit\]" [expr {$track + $third}] south
  put_pin "res_data\[$bit\]"    [expr {$track + 2 * $third}] south
}
put_pin res_valid [expr {$south_first + 256 * $south_step + $third}] south

# North edge: control ports at the east end, four tracks apart
set control {}
foreach pattern {cmd_* ld_push st_pop rst_n clk scan_en test_mode scan_in* scan_out*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [lsearch $control [$bterm getName]] < 0} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -command {apply {{a b} {
      set stem_a [regsub {\[\d+\]$} $a ""]
      set stem_b [regsub {\[\d+\]$} $b ""]
      if {$stem_a ne $stem_b} { return [string compare $stem_a $stem_b] }
      return [expr {[bus_bit $a] - [bus_bit $b]}]
    }}} $names] {
    lappend control $name
  }
}
set control_step 4
set control_first [expr {$tracks - 8 - [llength $control] * $control_step}]
foreach name $control {
  put_pin $name $control_first north
  incr control_first $control_step
}

# North edge: ld and st bit k side by side over the rest, bit 0 west
set north_step   [expr {($tracks - 16 - [llength $control] * $control_step) / 256}]
set north_first  8
for {set bit 0} {$bit < 256} {incr bit} {
  set track [expr {$north_first + $bit * $north_step}]
  put_pin "ld_data\[$bit\]" $track north
  put_pin "st_data\[$bit\]" [expr {$track + $north_step / 2}] north
}

set unplaced [expr {[llength [$block getBTerms]] - $pin_count}]
puts "floorplan: $pin_count pins placed, south step $south_step, north step $north_step tracks"
if {$unplaced != 0} {
  error "floorplan: $unplaced ports have no pin"
}

# ----------------------------------------------------------------------------
# Taps and macro halos
# ----------------------------------------------------------------------------

# Rows stop 1.08 um short of a macro on every side, which leaves each channel
# row about 19 um long, wide enough for its own taps.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   1.08 \
  -halo_width_y   1.08

# ----------------------------------------------------------------------------
# Write-mask ties
# ----------------------------------------------------------------------------

# Each macro's 64 wmask pins get their own tie cell beside the pin edge
# instead of one tie for the whole partition.
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
      dict lappend groups [$inst getName] $iterm
    }
  }
}
split_ties $groups $tie_hi_cell wmask_tie 0

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

if {[check_macros]} {
  error "floorplan: illegal macro placement"
}
write_db $out_dir/trf_part.odb
write_def $out_dir/trf_part.def
