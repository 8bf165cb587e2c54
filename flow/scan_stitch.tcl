# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by clock domain and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set core_flops   {}
set fabric_flops {}
set strays       {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq $CORE_CLOCK_PORT} {
    lappend core_flops [list $inst $x $y]
  } elseif {$port eq $FABRIC_CLOCK_PORT} {
    lappend fabric_flops [list $inst $x $y]
  } else {
    lappend strays [$inst getName]
  }
}
if {[llength $strays] > 0} {
  error "scan stitch: [llength $strays] scan flops on no known clock, e.g. [lrange $strays 0 4]"
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Core flops fall into columns of equal count, each cut into equal stacks.
# A chain runs up the left half of its stack and down the right half, both
# snaking through bands of a few rows, so that it starts and ends at the
# bottom, nearest the scan ports on the south edge.
set columns 7
set stacks  [expr {$SCAN_CORE_CHAINS / $columns}]
if {$columns * $stacks != $SCAN_CORE_CHAINS} {
  error "scan stitch: $SCAN_CORE_CHAINS core chains do not split into $columns columns"
}
set dbu  [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

proc snake {flops band order} {
  set rows {}
  foreach flop $flops {
    lappend rows [list [expr {[lindex $flop 2] / $band}] {*}$flop]
  }
  set ordered {}
  set current {}
  set current_band ""
  foreach row [concat [lsort -integer $order -index 0 $rows] [list [list end]]] {
    if {[lindex $row 0] ne $current_band && $current ne ""} {
      set direction [expr {$current_band % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $direction -index 2 $current] {
        lappend ordered [lindex $flop 1]
      }
      set current {}
    }
    set current_band [lindex $row 0]
    lappend current $row
  }
  return $ordered
}

proc u_turn {flops band} {
  lassign [split_even [lsort -integer -index 1 $flops] 2] left right
  return [concat [snake $left $band -increasing] [snake $right $band -decreasing]]
}

proc split_even {items parts} {
  set result {}
  set count  [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

set chains {}
foreach column [split_even [lsort -integer -index 1 $core_flops] $columns] {
  foreach stack [split_even [lsort -integer -index 2 $column] $stacks] {
    lappend chains [u_turn $stack $band]
  }
}
foreach stack [split_even [lsort -integer -index 2 $fabric_flops] $SCAN_FABRIC_CHAINS] {
  lappend chains [u_turn $stack $band]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set tie_nets {}
set index 0
foreach chain $chains {
  if {[llength $chain] > $SCAN_CHAIN_MAX} {
    error "scan stitch: chain $index holds [llength $chain] flops, over $SCAN_CHAIN_MAX"
  }
  if {[llength $chain] == 0} {
    error "scan stitch: chain $index is empty"
  }
  set previous [port_net $block scan_in\[$index\]]
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    set old [$scan_in getNet]
    if {$old ne "NULL"} {
      lappend tie_nets $old
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [output_net $block $inst QN]
  }

  # The output port leaves its tie and hangs on the last flop
  set bterm [$block findBTerm scan_out\[$index\]]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    lappend tie_nets $old
    $bterm disconnect
  }
  $bterm connect $previous
  puts "scan stitch: chain $index, [llength $chain] flops"
  incr index
}

# Ties left with no load go
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
puts "scan stitch: [llength $core_flops] core flops in $SCAN_CORE_CHAINS chains, [llength $fabric_flops] fabric flops in $SCAN_FABRIC_CHAINS"
