# ----------------------------------------------------------------------------
# 2_place.tcl    New cells placed, every start cell locked
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage eco_1_import $CORNERS
set block [ord::get_db_block]

set handle [open $LAYOUT_DIR/eco_1_new_cells.txt]
set new_cells [split [string trim [read $handle]] \n]
close $handle
set is_new [dict create]
foreach name $new_cells {
  dict set is_new $name 1
}

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that share its nets,
# start cells fixed and new cells following, for a few rounds.
set core [$block getCoreArea]
foreach name $new_cells {
  dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour eq $name} {
          continue
        }
        if {[dict exists $is_new $neighbour]} {
          lassign [dict get $place $neighbour] x y
        } else {
          lassign [[$other getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      dict set place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $place $name]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Fillers give way, and are laid again in the finish stage.
remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set farthest 0.0
foreach name $new_cells {
  lassign [[$block findInst $name] getLocation] x y
  lassign [dict get $place $name] start_x start_y
  set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double([$block getDbUnitsPerMicron])}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco place: %d new cells placed, farthest %.1f um from its starting place" [llength $new_cells] $farthest]

write_stage eco_2_place
