# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell clusters on a square grid
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

proc subtract_span {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span start end
    if {$high <= $start || $low >= $end} {
      lappend kept $span
      continue
    }
    if {$low > $start} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

lassign $MACRO_PLACE_HALO halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                               [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of each row, keyed by the row's bottom edge
set free       [dict create]
set row_orient [dict create]
set row_origin [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstruction $obstructions {
    lassign $obstruction left bottom right top
    if {$bottom < [$box yMax] && $top > $y} {
      set spans [subtract_span $spans $left $right]
    }
  }
  dict lappend free $y {*}$spans
  dict set row_orient $y [$row getOrient]
  dict set row_origin $y [lindex [$row getOrigin] 0]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}

# ----------------------------------------------------------------------------
# Cluster layout
# ----------------------------------------------------------------------------

# Cells go on two rows, widest first onto the shorter row, and each row is
# centred on the cluster's centre.
set cells [list [list tie $SPARE_TIE_CELL [[$db findMaster $SPARE_TIE_CELL] getWidth]]]
foreach {kind master_name count} $SPARE_CELLS {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set number 1} {$number <= $count} {incr number} {
    lappend cells [list ${kind}_$number $master_name [$master getWidth]]
  }
}
set layout {}
set row_width {0 0}
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  set row [expr {[lindex $row_width 1] < [lindex $row_width 0] ? 1 : 0}]
  lappend layout [list {*}$cell $row]
  lset row_width $row [expr {[lindex $row_width $row] + [lindex $cell 2]}]
}
set half_width [expr {[tcl::mathfunc::max {*}$row_width] / 2}]

# Sites within reach whose two rows are free across the cluster's width, as
# {edge bottom low high}: the cluster's centre lies on the edge between the
# rows, anywhere from low to high.
proc spare_spans {x y} {
  set reach [expr {round($::SPARE_REACH * $::dbu)}]
  set found {}
  dict for {bottom spans} $::free {
    set edge [expr {$bottom + $::row_height}]
    if {abs($edge - $y) > $reach || ![dict exists $::free $edge]} {
      continue
    }
    foreach span $spans {
      lassign $span start end
      foreach upper [dict get $::free $edge] {
        set low  [expr {max($start, [lindex $upper 0]) + $::half_width}]
        set high [expr {min($end, [lindex $upper 1]) - $::half_width}]
        if {$low <= $high} {
          lappend found [list $edge $bottom $low $high]
        }
      }
    }
  }
  return $found
}

proc nearest_site {x y} {
  set best {}
  set best_distance 0
  foreach span [spare_spans $x $y] {
    lassign $span edge bottom low high
    set site_x   [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($site_x - $x, $edge - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $site_x $edge $bottom]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set pitch   [expr {round($SPARE_PITCH * $dbu)}]
set reach   [expr {round($SPARE_REACH * $dbu)}]
set cover   [expr {round($SPARE_COVER * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# Grid points whose square touches a macro or halo are placed last and may
# move within reach. The others keep their place.
proc near_macro {x y} {
  set half [expr {$::pitch / 2}]
  foreach obstruction $::obstructions {
    lassign $obstruction left bottom right top
    if {$left < $x + $half && $right > $x - $half && $bottom < $y + $half && $top > $y - $half} {
      return 1
    }
  }
  return 0
}

set sites   [dict create]
set movable {}
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x    [expr {$first_x + $column * $pitch}]
    set y    [expr {$first_y + $row * $pitch}]
    set site [nearest_site $x $y]
    if {$site eq ""} {
      incr dropped
    } elseif {![near_macro $x $y] && hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $row_height} {
      dict set sites [list $column $row] $site
    } else {
      lappend movable [list $column $row $x $y]
    }
  }
}

# ----------------------------------------------------------------------------
# Moved centres
# ----------------------------------------------------------------------------

# What the fixed grid points leave of the rows, on a 1 um raster, is left to
# the grid points near macros. Each starts at its nearest free site and then
# moves, one at a time, to the site within reach that leaves the fewest
# raster points beyond SPARE_COVER, until no move helps. A centre that no
# raster point then needs is dropped, since it only doubles a neighbour. The
# nearest sites alone left the strip above the tag macros 15.3 um from every
# centre.
set step    [expr {round(1.0 * $dbu)}]
set bottoms [lsort -integer [dict keys $free]]
set raster_x {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  lappend raster_x $x
}
lappend raster_x [$core xMax]
set raster_y {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
  lappend raster_y $y
}
lappend raster_y [$core yMax]

set open {}
foreach y $raster_y {
  set index  [expr {($y - [$core yMin]) / $row_height}]
  set bottom [expr {[$core yMin] + min($index, [llength $bottoms] - 1) * $row_height}]
  if {![dict exists $free $bottom]} {
    continue
  }
  foreach span [dict get $free $bottom] {
    lassign $span start end
    foreach x $raster_x {
      if {$x < $start || $x > $end} {
        continue
      }
      set column [expr {round(double($x - $first_x) / $pitch)}]
      set row    [expr {round(double($y - $first_y) / $pitch)}]
      set near 0
      foreach {dc dr} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
        set key [list [expr {$column + $dc}] [expr {$row + $dr}]]
        if {[dict exists $sites $key]} {
          lassign [dict get $sites $key] site_x site_y
          if {hypot($site_x - $x, $site_y - $y) <= $cover} {
            set near 1
            break
          }
        }
      }
      if {!$near} {
        lappend open [list $x $y]
      }
    }
  }
}

# Each movable centre's sites, on a 1 um raster within reach, with the open
# points that each would cover
set options [dict create]
foreach point $movable {
  lassign $point column row x y
  set nearby {}
  set index 0
  foreach spot $open {
    if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) <= $reach + $cover} {
      lappend nearby $index
    }
    incr index
  }
  set choices {}
  set last_edge ""
  foreach span [lsort -integer -index 0 [spare_spans $x $y]] {
    lassign $span edge bottom low high
    if {$last_edge ne "" && $edge != $last_edge && $edge - $last_edge < $step} {
      continue
    }
    set last_edge $edge
    set candidates [list [expr {min(max($x, $low), $high)}]]
    for {set site_x [expr {max($low, $x - $reach)}]} {$site_x <= min($high, $x + $reach)} {incr site_x $step} {
      lappend candidates $site_x
    }
    foreach site_x $candidates {
      set distance [expr {hypot($site_x - $x, $edge - $y)}]
      if {$distance > $reach} {
        continue
      }
      set members {}
      foreach index $nearby {
        set dx [expr {[lindex $open $index 0] - $site_x}]
        set dy [expr {[lindex $open $index 1] - $edge}]
        if {$dx * $dx + $dy * $dy <= $cover * $cover} {
          lappend members $index
        }
      }
      if {[llength $members] > 0} {
        lappend choices [list $site_x $edge $bottom $distance $members]
      }
    }
  }
  if {[llength $choices] == 0} {
    incr dropped
    continue
  }
  dict set options [list $column $row] $choices
}

# Coverage of each open point, counted over the chosen sites
proc cover_change {choice amount} {
  foreach index [lindex $choice 4] {
    incr ::covers($index) $amount
  }
}

# Open points that a change of one centre's site would leave bare, less
# those that it would newly cover
proc site_change {old new} {
  array set kept {}
  set change 0
  if {$new ne ""} {
    foreach index [lindex $new 4] {
      set kept($index) 1
      if {$::covers($index) == 0} {
        incr change -1
      }
    }
  }
  if {$old ne ""} {
    foreach index [lindex $old 4] {
      if {$::covers($index) == 1 && ![info exists kept($index)]} {
        incr change
      }
    }
  }
  return $change
}

# Start from the nearest sites, then move one centre at a time while that
# covers more, and drop the centres that no open point needs.
array set covers {}
for {set index 0} {$index < [llength $open]} {incr index} {
  set covers($index) 0
}
set chosen [dict create]
dict for {key choices} $options {
  set nearest [lindex [lsort -real -index 3 $choices] 0]
  dict set chosen $key $nearest
  cover_change $nearest 1
}
for {set sweep 0} {$sweep < 20} {incr sweep} {
  set improved 0
  dict for {key choices} $options {
    set old [dict get $chosen $key]
    set best $old
    set best_change 0
    foreach choice $choices {
      set change [site_change $old $choice]
      if {$change < $best_change || ($change == $best_change && $change < 0 && [lindex $choice 3] < [lindex $best 3])} {
        set best $choice
        set best_change $change
      }
    }
    if {$best_change < 0} {
      cover_change $old -1
      cover_change $best 1
      dict set chosen $key $best
      set improved 1
    }
  }
  if {!$improved} {
    break
  }
}
foreach key [lsort -dictionary [dict keys $chosen]] {
  set choice [dict get $chosen $key]
  if {[site_change $choice ""] == 0} {
    cover_change $choice -1
    dict unset chosen $key
  }
}

set moved 0
incr dropped [expr {[dict size $options] - [dict size $chosen]}]
dict for {key choice} $chosen {
  lassign $choice site_x site_y bottom distance
  dict set sites $key [list $site_x $site_y $bottom]
  if {$distance <= $row_height} {
    continue
  }
  incr moved
  puts [format "spares: %sc%02d_r%02d moved %.2f um to (%.2f, %.2f)" $SPARE_PREFIX {*}$key \
    [expr {$distance / $dbu}] [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]
}
set left 0
foreach {index count} [array get covers] {
  if {$count == 0} {
    incr left
  }
}
if {$left > 0} {
  puts [format "spares: %d raster points of the rows left farther than %.1f um from every centre" $left $SPARE_COVER]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clock_net   [[$block findBTerm $CORE_CLOCK_PORT] getNet]
set spare_cells {}
set untouched   {}
set tie_nets    {}

foreach key [lsort -dictionary [dict keys $sites]] {
  lassign $key column row
  lassign [dict get $sites $key] centre_x centre_y bottom
  set name [format "%sc%02d_r%02d" $SPARE_PREFIX $column $row]

  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  lappend tie_nets ${name}_tie_net
  set next_x [list [expr {$centre_x - [lindex $row_width 0] / 2}] [expr {$centre_x - [lindex $row_width 1] / 2}]]
  foreach cell $layout {
    lassign $cell kind master_name width cell_row
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && $kind eq "tie"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }

    set row_y   [expr {$bottom + $cell_row * $row_height}]
    set origin  [dict get $row_origin $row_y]
    set cell_x  [expr {$origin + round(double([lindex $next_x $cell_row] - $origin) / $site_width) * $site_width}]
    lset next_x $cell_row [expr {[lindex $next_x $cell_row] + $width}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    lappend spare_cells $inst
    if {![string match flop_* $kind]} {
      lappend untouched [$inst getName]
    }
  }
}

# The flops stay free, since the tree builder cannot connect the clock pin
# of a dont_touch cell.
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets $tie_nets]

set clusters [llength $tie_nets]
set area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters on a %d x %d grid of %.1f um, %d moved, %d dropped, %d cells, %.1f um2" \
  $clusters $columns $rows $SPARE_PITCH $moved $dropped [llength $spare_cells] $area]
