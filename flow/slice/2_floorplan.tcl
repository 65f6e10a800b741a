# ============================================================================
# 2_floorplan.tcl : rdu_slice L outline, pins, banks and taps
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_kit_views
read_kit_liberty SS
read_verilog $build_dir/1_synth.v
link_design $design

source flow/slice/scan_replace.tcl

# ---------------------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Tree and repair growth, then hold buffers, both counted from the
# synthesized area with the scan flops in.
set final_cell_area [expr {$cell_area * ($growth_factor + $hold_buffer_share)}]
set l_area   [expr {($final_cell_area + $macro_area) / $utilization_target}]
set box_area [expr {$l_area / $l_share_of_box}]

# Even row and site counts keep mirrored copies on the same grid.
set die_width   [snap [expr {sqrt($box_area * $box_aspect)}] 0.108]
set die_height  [snap [expr {$box_area / $die_width}] 0.54]
set notch_width  [snap [expr {$notch_width_share * $die_width}] 0.054]
set notch_height [snap [expr {$notch_height_share * $die_height}] 0.27]
set notch_x [expr {$die_width - $notch_width}]
set notch_y $notch_height

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------
# Rows stop one core margin short of the notch, as they do at the die edge.
set row_limit_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set row_limit_y [expr {round(($notch_y + $core_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_limit_y || [$box xMax] <= $row_limit_x} continue
  set site  [$row getSite]
  set name  [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_limit_x - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
}

# Placement blockage and an obstruction on every routing layer keep cells,
# straps and wires out of the notch.
set notch_dbu [list [expr {round($notch_x * $dbu)}] 0 \
                    [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_dbu
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc slice_bits {name first width} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Core ports run west to east by core port number, each with its
# handshake, address and data together.
set core_pins {}
for {set port 0} {$port < 4} {incr port} {
  lappend core_pins "core_valid\[$port\]" "core_ready\[$port\]"
  lappend core_pins {*}[slice_bits core_addr [expr {12 * $port}] 12]
  lappend core_pins {*}[slice_bits core_data [expr {128 * $port}] 128]
}
set send_pins    [concat xbs_valid xbs_ready [bus xbs_flit 80]]
set receive_pins [concat xbr_valid xbr_ready [bus xbr_flit 80] \
                    drn_valid drn_ready [bus drn_addr 12] [bus drn_data 128]]
set control_pins [concat [bus scan_in 8] scan_en test_mode rst_n clk \
                    ctl_start [bus ctl_length 13] ctl_error [bus scan_out 8]]

set pin_layer_object [[ord::get_db_tech] findLayer $pin_layer]
set pin_pitch  [expr {double([$pin_layer_object getPitchX]) / $dbu}]
set pin_offset 0.012
set pin_width  [expr {double([$pin_layer_object getWidth]) / $dbu}]

# Spread a group evenly over the tracks between two x positions.
proc place_pin_group {names x_from x_to edge} {
  global pin_pitch pin_offset pin_width pin_depth pin_layer die_height
  set first [expr {int(ceil(($x_from - $pin_offset) / $pin_pitch))}]
  set last  [expr {int(floor(($x_to - $pin_offset) / $pin_pitch))}]
  set count [llength $names]
  if {$last - $first < $count - 1} {
    utl::error FLW 30 "$count pins do not fit between $x_from and $x_to um"
  }
  set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
  set index 0
  foreach name $names {
    set track [expr {$first + ($count > 1 ? int(double($index) * ($last - $first) / ($count - 1)) : 0)}]
    set x [expr {$pin_offset + $track * $pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr index
  }
}

set pin_keepout 2.0
set middle [expr {$die_width / 2}]
set control_half [expr {[llength $control_pins] * 4 * $pin_pitch / 2}]
place_pin_group $core_pins $pin_keepout [expr {$notch_x - $pin_keepout}] south
place_pin_group $send_pins $pin_keepout [expr {$middle - $control_half - $pin_keepout}] north
place_pin_group $control_pins [expr {$middle - $control_half}] [expr {$middle + $control_half}] north
place_pin_group $receive_pins [expr {$middle + $control_half + $pin_keepout}] \
  [expr {$die_width - $pin_keepout}] north

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 31 "port [$bterm getName] has no place on the outline"
  }
}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------
# Two mirrored pairs. In each pair the pin edges face a channel that holds
# the receive register, the compare and select logic and the write register.
set banks [bank_instances]
if {[llength $banks] != 4} {
  utl::error FLW 32 "expected 4 banks of $bank_master, found [llength $banks]"
}
set bank_master_object [[lindex $banks 0] getMaster]
set bank_width  [expr {double([$bank_master_object getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_object getHeight]) / $dbu}]
set group_width [expr {4 * $bank_width + 2 * $bank_channel}]

set group_x [expr {$notch_x - $bank_west_of_notch}]
# Three site steps of rounding are allowed for between the four banks.
set group_limit [expr {$die_width - $core_margin - $bank_halo - $group_width - 3 * 0.054}]
if {$group_x > $group_limit} {
  set group_x $group_limit
}

# Bank pins sit on M4 tracks and bank edges on rows, both on 2.16 um steps.
# The banks keep the row strip to the spine edge where the outline allows,
# and never come closer to the notch than the core margin and halo.
set bank_y [expr {floor(($die_height - $core_margin - $spine_row_strip - $bank_height) / 2.16) * 2.16}]
set bank_y_low [expr {ceil(($notch_y + $core_margin + $bank_halo) / 2.16 - 1e-6) * 2.16}]
if {$bank_y < $bank_y_low} {
  set bank_y $bank_y_low
}
set strip [expr {$die_height - $core_margin - $bank_y - $bank_height}]
if {$strip < $spine_row_strip_min} {
  utl::error FLW 33 "row strip between banks and spine edge is [format %.2f $strip] um"
}

proc site_ceiling {value} {
  return [expr {ceil($value / 0.054 - 1e-6) * 0.054}]
}
set bank_x0 [site_ceiling $group_x]
set bank_x1 [site_ceiling [expr {$bank_x0 + $bank_width + $bank_channel}]]
set bank_x2 [site_ceiling [expr {$bank_x1 + $bank_width}]]
set bank_x3 [site_ceiling [expr {$bank_x2 + $bank_width + $bank_channel}]]

foreach bank $banks x [list $bank_x0 $bank_x1 $bank_x2 $bank_x3] orient {MY R0 MY R0} {
  $bank setOrient $orient
  $bank setLocation [expr {round($x * $dbu)}] [expr {round($bank_y * $dbu)}]
  $bank setPlacementStatus FIRM
}
require_legal_banks [notch_box]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "final cell area estimate" $final_cell_area]
puts $report [format "%-28s %10.1f um2" "bank area" $macro_area]
puts $report [format "%-28s %10.1f um2" "L area" [expr {$die_width * $die_height - $notch_width * $notch_height}]]
puts $report [format "%-28s %10.3f x %.3f um" "bounding box" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "notch" $notch_width $notch_height]
puts $report [format "%-28s %10.3f um" "bank row bottom" $bank_y]
puts $report [format "%-28s %10.3f um" "row strip to spine edge" $strip]
foreach bank $banks {
  set box [$bank getBBox]
  puts $report [format "%-28s %10.3f %.3f %s" [$bank getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$bank getOrient]]
}
close $report

save_stage 2_floorplan
