# ============================================================================
# floorplan.tcl    Top outline, partitions, sensor, keep-outs and pins
# ============================================================================

source flow/trf_top/open.tcl

set out_dir $::env(TOP_BUILD)/floorplan
file mkdir $out_dir

read_verilog $::env(TOP_BUILD)/synth/trf_top.v
link_design trf_top

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
proc on_grid {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}
proc up_to_grid {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# ============================================================================
# Scan flops
# ============================================================================

source flow/trf_part/scan_swap.tcl

# ============================================================================
# Outline
# ============================================================================

set part_master   [$db findMaster trf_part]
set part_width    [um [$part_master getWidth]]
set part_height   [um [$part_master getHeight]]
set sensor_master [$db findMaster trf_sensor]
set sensor_width  [um [$sensor_master getWidth]]
set sensor_height [um [$sensor_master getHeight]]

set row_height    0.270
set edge_channel  6.0
set pair_channel  6.0
set spine_width   36.0
set south_strip   8.1
set notch_channel 8.1
set core_margin   1.08

set part0_x  $edge_channel
set part1_x  [expr {$part0_x + $part_width + $pair_channel}]
set spine_x  [expr {$part1_x + $part_width}]
set part2_x  [expr {$spine_x + $spine_width}]
set part3_x  [expr {$part2_x + $part_width + $pair_channel}]
set part_y   $south_strip
set die_w    [expr {$part3_x + $part_width + $edge_channel}]
set notch_x  $part2_x
set notch_y  [up_to_grid [expr {$part_y + $part_height + $notch_channel}] $row_height]
set die_h    [expr {2 * $notch_y}]

puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f), partition %.3f x %.3f um" \
  $die_w $die_h $notch_x $notch_y $part_width $part_height]

# Rows cover the L alone, so no cell or tap can land in the notch.
set m $core_margin
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_w 0 $die_w $die_h 0 $die_h] \
  -core_area [list $m $m [expr {$die_w - $m}] $m \
                   [expr {$die_w - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$die_h - $m}] \
                   $m [expr {$die_h - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/common/settings.tcl
read_sdc $::env(TOP_SDC)

# ============================================================================
# Notch for the L1 data cache
# ============================================================================

create_blockage -region [list $notch_x $notch_y $die_w $die_h]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $notch_x] [dbu $notch_y] [dbu $die_w] [dbu $die_h]
}

# ============================================================================
# Sensor, halo and keep-out
# ============================================================================

set sensor_lift [on_grid 10.0 0 $row_height]
set sensor_halo 3.0
set sensor_x [expr {$spine_x + ($spine_width - $sensor_width) / 2}]
place_macro -macro_name u_sensor -location [list $sensor_x $sensor_lift] -orientation R0
set sensor [$block findInst u_sensor]
$sensor setPlacementStatus FIRM

set box [$sensor getBBox]
set sx0 [um [$box xMin]]
set sy0 [um [$box yMin]]
set sx1 [um [$box xMax]]
set sy1 [um [$box yMax]]
create_blockage -region [list [expr {$sx0 - $sensor_halo}] [expr {$sy0 - $sensor_halo}] \
                              [expr {$sx1 + $sensor_halo}] [expr {$sy1 + $sensor_halo}]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The sensor's signal pins are M5 stubs along its north edge, so the M5
# blockage stops one M5 pitch short of them to leave the pins reachable.
set pin_floor [$box yMax]
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_floor [expr {min($pin_floor, [[$iterm getBBox] yMin])}]
}
odb::dbObstruction_create $block [$tech findLayer M5] \
  [$box xMin] [$box yMin] [$box xMax] [expr {$pin_floor - [dbu 0.048]}]

# ============================================================================
# Partitions
# ============================================================================

# place_macro puts each copy on the pin tracks, so the mirrored pair may
# move by a fraction of a track from the figures above.
place_macro -macro_name u_part0 -location [list $part0_x $part_y] -orientation R0
place_macro -macro_name u_part1 -location [list $part1_x $part_y] -orientation R0
place_macro -macro_name u_part2 -location [list $part2_x $part_y] -orientation MY
place_macro -macro_name u_part3 -location [list $part3_x $part_y] -orientation MY
foreach name {u_part0 u_part1 u_part2 u_part3} {
  [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Rows and taps
# ============================================================================

# The rows stop 3 um east and west of every block, so the 6 um channels
# between the partitions and at the die edges hold no cells, and row pieces
# narrower than 3 um are dropped (the edge channels kept 1.9 um pieces).
# North and south of the partitions they stop two rows short. With 3 um
# there, the 8.1 um strips over the partitions' pin edges kept 4.0 um of
# rows: the strip under the notch was full, and the tree stage's legaliser
# took 320 hold buffers up to 80 um away into the east edge channel, whose
# wires across u_part3 left the global route with an overflow of 268,276
# (rebuild with the spare store rows).
set part_row_gap [expr {2 * $row_height}]
cut_rows -endcap_master $tap_cell \
  -halo_width_x $sensor_halo -halo_width_y $part_row_gap -row_min_width 3.0

# The sensor keeps its 3 um row cut on every side: the rows that cross its
# halo box are split at it.
set halo_box [list [dbu [expr {$sx0 - $sensor_halo}]] [dbu [expr {$sy0 - $sensor_halo}]] \
                   [dbu [expr {$sx1 + $sensor_halo}]] [dbu [expr {$sy1 + $sensor_halo}]]]
lassign $halo_box hx0 hy0 hx1 hy1
set min_piece [dbu 3.0]
set split_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $hx0 || [$box xMin] >= $hx1 || [$box yMax] <= $hy0 || [$box yMin] >= $hy1} {
    continue
  }
  set site   [$row getSite]
  set pitch  [$row getSpacing]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] ox oy
  set x_end  [$box xMax]
  odb::dbRow_destroy $row
  incr split_rows
  set west_sites [expr {($hx0 - $ox) / $pitch}]
  if {$west_sites * $pitch >= $min_piece} {
    odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL $west_sites $pitch
  }
  set east_x     [expr {$ox + (($hx1 - $ox + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($x_end - $east_x) / $pitch}]
  if {$east_sites * $pitch >= $min_piece} {
    odb::dbRow_create $block ${name}_e $site $east_x $oy $orient HORIZONTAL $east_sites $pitch
  }
}
puts "floorplan: $split_rows rows split at the sensor's halo"

tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $sensor_halo -halo_width_y $part_row_gap -row_min_width 3.0

# ============================================================================
# Pins
# ============================================================================

set pin_depth 0.300
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032

# Centre of a partition pin, found on the placed copy.
proc part_pin_x {part name} {
  set box [[[[ord::get_db_block] findInst $part] findITerm $name] getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Global bit of a partition's local bit. The mirrored pair is wired with
# the local order reversed.
proc global_bit {part_index local} {
  if {$part_index < 2} {
    expr {256 * $part_index + $local}
  } else {
    expr {256 * $part_index + 255 - $local}
  }
}

proc put_pin {name layer x y horizontal} {
  global pin_depth pin_width
  if {$horizontal} {
    set size [list $pin_depth $pin_width($layer)]
  } else {
    set size [list $pin_width($layer) $pin_depth]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

# ----------------------------------------------------------------------------
# South edge: operand and result rows under their partition pins
# ----------------------------------------------------------------------------

set south_y [expr {$pin_depth / 2}]
foreach part_index {0 1 2 3} {
  set part u_part$part_index
  for {set local 0} {$local < 256} {incr local} {
    set bit [global_bit $part_index $local]
    foreach bus {opnd_a_data opnd_b_data res_data} {
      set x [part_pin_x $part "$bus\[$local\]"]
      put_pin "$bus\[$bit\]" M5 $x $south_y 0
    }
  }
}

# Valids, result ready and throttle sit beside the sensor.
set x [expr {$sx0 - $sensor_halo - 2.0}]
foreach name {res_ready res_valid opnd_valid} {
  put_pin $name M5 [on_grid $x 0.012 0.048] $south_y 0
  set x [expr {$x - 0.96}]
}
put_pin eng_throttle M5 [on_grid [expr {$sx1 + $sensor_halo + 2.0}] 0.012 0.048] $south_y 0

# ----------------------------------------------------------------------------
# Notch south face: load and store bits of u_part2 and u_part3
# ----------------------------------------------------------------------------

set face_y [expr {$notch_y - $pin_depth / 2}]
foreach part_index {2 3} {
  set part u_part$part_index
  for {set local 0} {$local < 256} {incr local} {
    set bit [global_bit $part_index $local]
    foreach bus {ld_data st_data} {
      set x [part_pin_x $part "$bus\[$local\]"]
      put_pin "$bus\[$bit\]" M5 $x $face_y 0
    }
  }
}

# ----------------------------------------------------------------------------
# Notch west face: handshakes at the corner, then bits of u_part0 and u_part1
# ----------------------------------------------------------------------------

# The bit whose partition pin lies farthest east takes the lowest place on
# the face, so the rows turn south without crossing each other.
set face_x [expr {$notch_x - $pin_depth / 2}]
set y [expr {$notch_y + 1.0}]
foreach name {ld_valid ld_ready st_valid st_ready} {
  put_pin $name M4 $face_x [on_grid $y 0.012 0.048] 1
  set y [expr {$y + 0.48}]
}

set west_bits {}
foreach part_index {0 1} {
  set part u_part$part_index
  for {set local 0} {$local < 256} {incr local} {
    set bit [global_bit $part_index $local]
    foreach bus {ld_data st_data} {
      set x [part_pin_x $part "$bus\[$local\]"]
      lappend west_bits [list $x "$bus\[$bit\]"]
    }
  }
}
set west_bits [lsort -real -decreasing -index 0 $west_bits]

set y [expr {$y + 0.48}]
set step 0.096
set count 0
foreach entry $west_bits {
  if {$count % 2 == 0} {
    put_pin [lindex $entry 1] M4 $face_x [on_grid $y 0.012 0.048] 1
  } else {
    put_pin [lindex $entry 1] M6 $face_x [on_grid $y 0.016 0.064] 1
  }
  set y [expr {$y + $step}]
  incr count
}
if {$y > $die_h - 1.0} {
  error "notch west face overflows: last pin at $y um"
}

# ----------------------------------------------------------------------------
# West edge, north-west quarter: clocks, resets, operations, register port, scan
# ----------------------------------------------------------------------------

set west_order {sensor_clk sensor_rst_n clk rst_n op_valid op_ready}
for {set i 0} {$i < 64} {incr i} { lappend west_order "op_data\[$i\]" }
lappend west_order reg_req reg_we reg_ack
for {set i 0} {$i < 8}  {incr i} { lappend west_order "reg_addr\[$i\]" }
for {set i 0} {$i < 32} {incr i} { lappend west_order "reg_wdata\[$i\]" "reg_rdata\[$i\]" }
lappend west_order scan_en test_mode
for {set i 0} {$i < 20} {incr i} { lappend west_order "scan_in\[$i\]" "scan_out\[$i\]" }

set west_x [expr {$pin_depth / 2}]
set y [expr {$notch_y + 4.0}]
foreach name $west_order {
  put_pin $name M4 $west_x [on_grid $y 0.012 0.048] 1
  set y [expr {$y + 0.48}]
}
if {$y > $die_h - 1.0} {
  error "west edge overflows: last pin at $y um"
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced top pins have no place"
}

write_db $out_dir/floorplan.odb
