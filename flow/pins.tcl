# ----------------------------------------------------------------------------
# pins.tcl    Ports by interface: edge, span and layers
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu - $core_x}]
set core_top   [expr {double([$core yMax]) / $dbu - $core_y}]

foreach {group edge from to patterns} $PIN_GROUPS {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pin group $group: no port matches $patterns"
  }
  set origin [expr {$edge in {top bottom} ? $core_x : $core_y}]
  set span {}
  foreach value [list $from $to] {
    if {$value eq "top"} {
      set value $core_top
    } elseif {$value eq "right"} {
      set value $core_right
    }
    lappend span [format %.3f [expr {$origin + $value}]]
  }
  set_io_pin_constraint -pin_names $names -region $edge:[join $span -]
  puts "pins: $group, [llength $names] ports on $edge [join $span -]"
}

# Straps end at the core edge: pins stay off the tracks that continue them
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set reach [expr {[[$box getTechLayer] getWidth] + [[$box getTechLayer] getSpacing]}]
      if {$layer eq [lindex $PIN_LAYERS_VER end]} {
        set span [format %.3f-%.3f [expr {double([$box xMin] - $reach) / $dbu}] [expr {double([$box xMax] + $reach) / $dbu}]]
        lappend excluded -exclude top:$span -exclude bottom:$span
      } elseif {$layer eq [lindex $PIN_LAYERS_HOR end]} {
        set span [format %.3f-%.3f [expr {double([$box yMin] - $reach) / $dbu}] [expr {double([$box yMax] + $reach) / $dbu}]]
        lappend excluded -exclude left:$span -exclude right:$span
      }
    }
  }
}
set excluded [lsort -unique -stride 2 -index 1 $excluded]

place_pins -hor_layers $PIN_LAYERS_HOR -ver_layers $PIN_LAYERS_VER -corner_avoidance 2.0 {*}$excluded
