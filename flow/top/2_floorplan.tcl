# ============================================================================
# 2_floorplan.tcl : sternway_rdu die, slices, notches, rows and pins
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

lappend macro_lefs $::env(SLICE_LEF)
lappend macro_libs $::env(SLICE_LIB)

read_kit_views
read_kit_liberty SS
read_verilog $build_dir/1_synth.v
link_design $design

source flow/slice/scan_replace.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ---------------------------------------------------------------------------
# Slice outline
# ---------------------------------------------------------------------------
# The outline comes from the slice abstract. Its notch is the only shape
# that the slice has on M9, which it keeps clear for the router.
set master [$db findMaster $slice_master]
if {$master eq "NULL"} {
  utl::error FLW 100 "no master $slice_master in the libraries read"
}
set slice_width  [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

set notch_boxes {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    lappend notch_boxes $box
  }
}
if {[llength $notch_boxes] != 1} {
  utl::error FLW 101 "$slice_master has [llength $notch_boxes] M9 obstructions, expected its notch alone"
}
set notch [lindex $notch_boxes 0]
set notch_x [microns [$notch xMin]]
set notch_y [microns [$notch yMax]]
if {[$notch xMax] != [$master getWidth] || [$notch yMin] != 0} {
  utl::error FLW 102 "the $slice_master notch is not at its south-east corner"
}
utl::info FLW 103 [format "slice %.3f x %.3f um, notch %.3f x %.3f um" \
  $slice_width $slice_height [expr {$slice_width - $notch_x}] $notch_y]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Spine height from the east-west wires at the allowed share of the tracks
set tracks_per_micron 0.0
foreach layer_name $spine_layers {
  set layer [$tech findLayer $layer_name]
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [$layer getPitch]]}]
}
set spine_wires [expr {$crossbar_wires + $drain_wires + $control_wires}]
set spine_height [snap_up [expr {$spine_wires / ($spine_track_share * $tracks_per_micron)}] $row_height]

set column_pitch [snap_up [expr {$slice_width + $channel_width}] $macro_grid_x]
set channel [expr {$column_pitch - $slice_width}]
if {$channel > $channel_limit} {
  utl::error FLW 104 [format "channel of %.3f um exceeds %.1f um" $channel $channel_limit]
}

set west_x  [snap_up $end_strip $macro_grid_x]
set south_y [snap_up $port_strip $row_height]
set north_y [snap_up [expr {$south_y + $slice_height + $spine_height}] $row_height]
set die_width  [snap_up [expr {$west_x + 3 * $column_pitch + $slice_width + $end_strip}] $site_width]
set die_height [snap_up [expr {$north_y + $slice_height + $port_strip}] $row_height]
set spine_low  [expr {$south_y + $slice_height}]
set spine_high $north_y

utl::info FLW 105 [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height [expr {$spine_high - $spine_low}] $channel]

# The core stops two rows short of the north and south edges, so the edge
# rails take their vias clear of the core port pins.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# A slice serves the cluster whose core_valid bits reach it. Cluster k sits
# in column k mod 4, south for 0 to 3 and north, mirrored, for 4 to 7.
proc slice_cluster {inst} {
  set net [[$inst findITerm "core_valid\[0\]"] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 106 "[$inst getName] core_valid\[0\] is unconnected"
  }
  foreach port [$net getBTerms] {
    if {[regexp {^core_valid\[([0-9]+)\]$} [$port getName] -> bit]} {
      return [expr {$bit / 4}]
    }
  }
  utl::error FLW 107 "[$inst getName] core_valid\[0\] does not reach a core_valid port"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 108 "expected 8 instances of $slice_master, found [llength $slices]"
}

set slice_of_cluster {}
foreach inst $slices {
  set cluster [slice_cluster $inst]
  if {[dict exists $slice_of_cluster $cluster]} {
    utl::error FLW 109 "two slices serve cluster $cluster"
  }
  dict set slice_of_cluster $cluster $inst

  set column [expr {$cluster % 4}]
  set x [expr {$west_x + $column * $column_pitch}]
  if {$cluster < 4} {
    set y $south_y
    set orientation R0
  } else {
    set y $north_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Notches
# ---------------------------------------------------------------------------
# The router beside each slice owns its notch on every layer. Obstructions
# keep top wires and the M8 and M9 mesh out, and rows stop at the slice.
set notches {}
foreach inst $slices {
  set box [$inst getBBox]
  set notch_width_dbu  [expr {[$master getWidth] - [dbu $notch_x]}]
  set notch_height_dbu [dbu $notch_y]
  set right [$box xMax]
  if {[$inst getOrient] eq "R0"} {
    set area [list [expr {$right - $notch_width_dbu}] [$box yMin] $right [expr {[$box yMin] + $notch_height_dbu}]]
  } else {
    set area [list [expr {$right - $notch_width_dbu}] [expr {[$box yMax] - $notch_height_dbu}] $right [$box yMax]]
  }
  lappend notches $area
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$area
    }
  }
}

# East of the notches of the east column only the end strip remains,
# narrower than a strap pair of the mesh, where cells could only be fed
# along their rails. That gap gets no rows, and no M8 or M9 straps that
# would end there unfed. East of the other notches lies a channel, which
# holds its own straps.
set notch_gaps {}
foreach area $notches {
  lassign $area x0 y0 x1 y1
  set east [dbu $die_width]
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  if {$east != [dbu $die_width]} continue
  lappend notch_gaps [list $x1 $y0 $east $y1]
  foreach layer_name {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y0 $east $y1
  }
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# The end strips beside the slices are narrower than an M7 strap pair, so
# their rows would hang on the M5 straps alone. The port strip between a
# notch and the die edge holds no port and has no M9 straps above it to
# reach a bump. Rows there and in the notch gaps are split away before the
# taps go in.
set rowless $notch_gaps
foreach area $notches {
  lassign $area x0 y0 x1 y1
  set east $x1
  foreach gap $notch_gaps {
    if {[lindex $gap 0] == $x1 && [lindex $gap 1] == $y0} {
      set east [lindex $gap 2]
    }
  }
  if {$y0 == [dbu $south_y]} {
    lappend rowless [list $x0 0 $east $y0]
  } else {
    lappend rowless [list $x0 $y1 $east [dbu $die_height]]
  }
}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMin] == [dbu $west_x]} {
    lappend rowless [list 0 [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[dbu $die_width] - [$box xMax] < [dbu $channel_width]} {
    lappend rowless [list [$box xMax] [$box yMin] [dbu $die_width] [$box yMax]]
  }
}

foreach gap $rowless {
  lassign $gap x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_origin [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $spacing)) * $spacing}]
    set east_sites [expr {($row_end - $east_origin) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_origin $origin_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# ---------------------------------------------------------------------------
# Core ports
# ---------------------------------------------------------------------------
# Each core port bit sits on the die edge straight over the slice pin that
# it feeds, on the same vertical layer.
set core_layer [$tech findLayer $core_pin_layer]
set core_pin_width [microns [$core_layer getWidth]]
set core_ports 0
dict for {cluster inst} $slice_of_cluster {
  set y [expr {$cluster < 4 ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match core_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $ports] != 1} {
      utl::error FLW 110 "[$inst getName]/[[$iterm getMTerm] getName] does not reach exactly one port"
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $core_pin_layer \
      -location [list $x $y] -pin_size [list $core_pin_width $pin_depth] \
      -force_to_die_boundary
    incr core_ports
  }
}
utl::info FLW 111 "$core_ports core port pins placed over their slice pins"

# ---------------------------------------------------------------------------
# Spine end ports
# ---------------------------------------------------------------------------
proc port_bits {names} {
  global block
  set bits {}
  foreach port [$block getBTerms] {
    set base [lindex [split [$port getName] {[}] 0]
    if {$base in $names} {
      lappend bits [$port getName]
    }
  }
  return $bits
}

set spine_region [format "%.3f-%.3f" [expr {$spine_low + 1.0}] [expr {$spine_high - 1.0}]]
set_io_pin_constraint -pin_names [port_bits $east_ports] -region right:$spine_region
set_io_pin_constraint -pin_names [port_bits $west_ports] -region left:$spine_region
place_pins -hor_layers $side_pin_layer -ver_layers $core_pin_layer -min_distance 2 \
  -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
foreach port [$block getBTerms] {
  set pins [$port getBPins]
  set status [expr {[llength $pins] ? [[lindex $pins 0] getPlacementStatus] : "NONE"}]
  if {$status ni {PLACED FIRM FIXED LOCKED COVER}} {
    utl::error FLW 112 "port [$port getName] is not placed"
  }
}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 ||
      [$box xMax] > [dbu $die_width] || [$box yMax] > [dbu $die_height]} {
    utl::error FLW 113 "[$inst getName] lies outside the die"
  }
}

save_stage 2_floorplan
