# ----------------------------------------------------------------------------
# macros.tcl    Data columns and tag/metadata strip, placed by query
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_x   [expr {double([$core xMin]) / $dbu}]
set core_y   [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Instances of one master, ordered by the way index in their names
proc macros_by_way {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp {way[^0-9]*([0-9]+)} $name -> way]} {
      error "no way index in macro name $name"
    }
    lappend found [list [scan $way %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  set ways {}
  foreach entry $found {
    lappend ways [lindex $entry 0]
  }
  if {[llength $found] != $count || $ways ne [lsort -integer -unique $ways]} {
    error "$master_name: expected $count macros with distinct ways, found ways {$ways}"
  }
  set insts {}
  foreach entry $found {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Site grid in x; in y, the lowest signal pin on its M4 track
proc place_on_grid {inst x y orient} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set site   [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set grid   [$block findTrackGrid [[$block getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$pin_y eq "" || $centre < $pin_y} {
          set pin_y $centre
        }
      }
    }
  }
  set x_dbu [expr {round($x * $dbu / double($step_x)) * $step_x}]
  set y_dbu [expr {round($y * $dbu)}]
  set shift [expr {($y_dbu + $pin_y - $track_origin) % $track_step}]
  if {$shift > $track_step / 2} {
    set shift [expr {$shift - $track_step}]
  }
  set y_dbu [expr {$y_dbu - $shift}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Data columns
# ----------------------------------------------------------------------------

set data_ways [macros_by_way $DATA_MACRO 8]
foreach inst $data_ways index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set x [expr {$core_x + [lindex $DATA_COLUMN_X $column]}]
  set y [expr {$core_y + [lindex $DATA_WAY_Y [expr {$index % 4}]]}]
  place_on_grid $inst $x $y [lindex $DATA_COLUMN_ORIENT $column]
}

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

set tag_ways    [macros_by_way $TAG_MACRO 8]
set meta_ways   [macros_by_way $META_MACRO 8]
set tag_master  [[lindex $tag_ways 0] getMaster]
set meta_master [[lindex $meta_ways 0] getMaster]
set tag_width   [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height  [expr {double([$tag_master getHeight]) / $dbu}]
set meta_width  [expr {double([$meta_master getWidth]) / $dbu}]
set unit_width  [expr {2 * $tag_width + $NORTH_UNIT_CHANNEL}]

# Rows stand on the data columns; fetch logic takes what is left at the top
set pair_height [expr {$NORTH_PAIR_GAP + $tag_height}]
set lower_y     [expr {$DATA_TOP + 2 * [lindex $MACRO_PLACE_HALO 1]}]
set upper_y     [expr {$lower_y + $NORTH_ROW_PITCH}]
set top_margin  [expr {$core_top - $core_y - $upper_y - $pair_height}]
if {$top_margin < $NORTH_TOP_MARGIN} {
  error [format "north strip: %.2f um left above the upper row, %.2f needed; the core is too short" \
    $top_margin $NORTH_TOP_MARGIN]
}
puts [format "north strip: rows at y %.2f and %.2f" $lower_y $upper_y]

# Each unit: a pair with pins east, the shared channel, a pair with pins west
foreach way {0 1 2 3 4 5 6 7} {
  set row    [expr {$way / 4}]
  set unit   [expr {($way % 4) / 2}]
  set side   [expr {$way % 2}]
  set unit_x [expr {$NORTH_RIGHT_X - (2 - $unit) * $unit_width - (1 - $unit) * $NORTH_UNIT_GAP}]
  set y      [expr {$core_y + ($row == 0 ? $lower_y : $upper_y)}]
  if {$side == 0} {
    set pin_edge [expr {$core_x + $unit_x + $tag_width}]
    place_on_grid [lindex $tag_ways $way]  [expr {$pin_edge - $tag_width}]  [expr {$y + $NORTH_PAIR_GAP}] MY
    place_on_grid [lindex $meta_ways $way] [expr {$pin_edge - $meta_width}] $y MY
  } else {
    set pin_edge [expr {$core_x + $unit_x + $tag_width + $NORTH_UNIT_CHANNEL}]
    place_on_grid [lindex $tag_ways $way]  $pin_edge [expr {$y + $NORTH_PAIR_GAP}] R0
    place_on_grid [lindex $meta_ways $way] $pin_edge $y R0
  }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

lassign $MACRO_PLACE_HALO halo_x halo_y
foreach inst [concat $data_ways $tag_ways $meta_ways] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo_x, $core_x)}] \
    [expr {max([$box yMin] / double($dbu) - $halo_y, $core_y)}] \
    [expr {[$box xMax] / double($dbu) + $halo_x}] \
    [expr {[$box yMax] / double($dbu) + $halo_y}]]
}
