# ----------------------------------------------------------------------------
# scan_reorder.tcl    Scan chains reordered by leaf clock net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Spare flops join no chain
proc is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && ![string match $::SPARE_PREFIX* [$inst getName]]}]
}

# Repair may also have taken a link from an inverter pair
proc is_scan_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan inputs and ports below a net, through buffers; each entry is
# {kind object first-load-on-net}
proc scan_hops {net {first ""}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set head [expr {$first eq "" ? $iterm : $first}]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $head]
    } elseif {$pin eq "A" && [is_scan_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_hops $out $head]
      }
    }
  }
  return $found
}

# The chain's end on the port side: the port, or the farthest buffer of those
# that serve the port alone. A link into that path may share gates with the
# function, which must stay on the old flop.
proc port_tail {bterm} {
  set tail $bterm
  set net  [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net  [$tail getNet]
  }
  return $tail
}

proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chain_count [expr {$SCAN_CORE_CHAINS + $SCAN_FABRIC_CHAINS}]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan reorder: no net on scan_in\[$index\]"
  }
  set net   [$bterm getNet]
  set flops {}
  set head  ""
  set tail  ""
  while {1} {
    set next {}
    set ports {}
    foreach hop [scan_hops $net] {
      lassign $hop kind object first
      if {$kind eq "flop"} {
        lappend next $hop
      } elseif {[$object getName] eq "scan_out\[$index\]"} {
        lappend ports $hop
      }
    }
    if {[llength $next] == 0 && [llength $ports] == 1} {
      set tail [port_tail [lindex $ports 0 1]]
      break
    }
    if {[llength $next] != 1} {
      error "scan reorder: chain $index breaks after [llength $flops] flops"
    }
    set flop [lindex $next 0 1]
    if {$head eq ""} {
      set head [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: [$flop getName] drives no net"
    }
  }
  lappend chains [list $flops $head $tail]
}

# ----------------------------------------------------------------------------
# Order along the clock tree
# ----------------------------------------------------------------------------

# The flops of each domain are taken in the depth-first order of its clock
# tree, so that neighbours in a chain share a leaf net, or else a parent as
# close to the leaves as the tree allows, whose common path the timer does
# not derate. Siblings follow one another by place (SCAN_SIBLING_ORDER
# place) or from the latest mean clock arrival at the fast corner to the
# earliest (arrival); the first keeps the links short. Within a leaf the
# chain takes the nearest flop next. The chains of a domain then cut this
# order into equal lengths.
proc tree_children {net} {
  set flops {}
  set nets  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {$pin eq "CLK" && [string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {$pin eq "A" && [regexp {^(BUF|CKBUF|INV|CKINV)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return [list $flops [lsearch -all -inline -not -exact $nets NULL]]
}

proc subtree_arrival {net depth} {
  lassign [tree_children $net] flops nets
  set sum 0.0
  set count 0
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_arrival $flop]}]
    lassign [flop_place $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
    incr count
  }
  if {$depth < 40} {
    foreach child $nets {
      lassign [subtree_arrival $child [expr {$depth + 1}]] child_sum child_count child_x child_y
      set sum [expr {$sum + $child_sum}]
      set x [expr {$x + $child_x}]
      set y [expr {$y + $child_y}]
      incr count $child_count
    }
  }
  if {$count > 0} {
    dict set ::subtrees $net [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}]]
  }
  return [list $sum $count $x $y]
}

proc tree_order {net depth} {
  lassign [tree_children $net] flops nets
  set order {}
  if {[llength $flops] > 0} {
    set order [nearest_path $flops $::tree_position]
    set ::tree_position [flop_place [lindex $order end]]
    dict lappend ::leaf_groups $net {*}$order
  }
  if {$depth >= 40} {
    return $order
  }
  set left {}
  foreach child $nets {
    if {[dict exists $::subtrees $child]} {
      lappend left [list $child {*}[dict get $::subtrees $child]]
    }
  }
  if {$::SCAN_SIBLING_ORDER eq "arrival"} {
    set left [lsort -real -decreasing -index 1 $left]
  }
  while {[llength $left] > 0} {
    set next 0
    if {$::SCAN_SIBLING_ORDER eq "place"} {
      lassign $::tree_position x y
      set best_distance -1
      set position 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set next $position
          set best_distance $distance
        }
        incr position
      }
    }
    set child [lindex $left $next 0]
    set left [lreplace $left $next $next]
    lappend order {*}[tree_order $child [expr {$depth + 1}]]
  }
  return $order
}

proc nearest_path {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[flop_place $flop]]
  }
  set path {}
  lassign $start x y
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $left $best] flop x y
    lappend path $flop
    set left [lreplace $left $best $best]
  }
  return $path
}

proc link_report {flops} {
  set crossings 0
  set adverse 0
  set worst 0.0
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr crossings
        set skew [expr {[clock_arrival $flop] - [clock_arrival $previous]}]
        if {$skew > 0.0} {
          incr adverse
        }
        set worst [expr {max($worst, $skew)}]
      }
    }
    set previous $flop
  }
  return [list $crossings $adverse $worst]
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

proc port_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan reorder: port $name has no shape"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each part of the order goes to the chain, and runs in the direction, that
# leaves the shortest wires to the chain's ports: the ports stay where
# placement put them.
proc assign_parts {first_chain parts} {
  set choices {}
  set count [llength $parts]
  for {set chain 0} {$chain < $count} {incr chain} {
    set scan_in  [port_place "scan_in\[[expr {$first_chain + $chain}]\]"]
    set scan_out [port_place "scan_out\[[expr {$first_chain + $chain}]\]"]
    set part_index 0
    foreach part $parts {
      set head [flop_place [lindex $part 0]]
      set tail [flop_place [lindex $part end]]
      lappend choices [list [expr {[distance $scan_in $head] + [distance $tail $scan_out]}] $chain $part_index 0]
      lappend choices [list [expr {[distance $scan_in $tail] + [distance $head $scan_out]}] $chain $part_index 1]
      incr part_index
    }
  }
  set taken_chains {}
  set taken_parts  {}
  set assigned [dict create]
  foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice cost chain part_index reversed
    if {$chain in $taken_chains || $part_index in $taken_parts} {
      continue
    }
    lappend taken_chains $chain
    lappend taken_parts $part_index
    set part [lindex $parts $part_index]
    dict set assigned $chain [expr {$reversed ? [lreverse $part] : $part}]
  }
  return [lmap chain [lsort -integer [dict keys $assigned]] {dict get $assigned $chain}]
}

set domains [list $CORE_CLOCK_PORT 0 [lrange $chains 0 [expr {$SCAN_CORE_CHAINS - 1}]] \
                  $FABRIC_CLOCK_PORT $SCAN_CORE_CHAINS [lrange $chains $SCAN_CORE_CHAINS end]]
set ordered_chains {}
set index 0
foreach {port first_chain domain_chains} $domains {
  set stitched {}
  foreach chain $domain_chains {
    lappend stitched {*}[lindex $chain 0]
  }
  set root [[$block findBTerm $port] getNet]
  set ::subtrees     [dict create]
  set ::leaf_groups  [dict create]
  set ::tree_position [flop_place [lindex $stitched 0]]
  subtree_arrival $root 0
  set order [tree_order $root 0]
  if {[lsort $order] ne [lsort $stitched]} {
    error "scan reorder: the $port tree reaches [llength $order] flops, its chains hold [llength $stitched]"
  }
  set parts [assign_parts $first_chain [split_even $order [llength $domain_chains]]]
  foreach chain $domain_chains part $parts {
    lassign $chain flops head tail
    set before [link_report $flops]
    set after  [link_report $part]
    set ports  [expr {[distance [port_place "scan_in\[$index\]"] [flop_place [lindex $part 0]]] \
                    + [distance [flop_place [lindex $part end]] [port_place "scan_out\[$index\]"]]}]
    puts [format "scan reorder: chain %d, %d flops, leaf crossings %d -> %d, later captures %d -> %d, worst %.1f -> %.1f ps, port wires %.0f um" \
      $index [llength $part] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
      [lindex $before 2] [lindex $after 2] [expr {$ports / double([$block getDbUnitsPerMicron])}]]
    lappend ordered_chains [list $part $head $tail]
    incr index
  }
  puts "scan reorder: $port tree, [llength $order] flops on [dict size $::leaf_groups] leaf nets"
}

# ----------------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------------

# Old links go first, with any buffers that then drive nothing; the ports'
# own nets and buffers stay.
set touched {}
foreach chain $chains {
  lassign $chain flops head tail
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    lappend touched [$scan_in getNet]
    $scan_in disconnect
  }
  lappend touched [$tail getNet]
  $tail disconnect
}
set heads [lmap chain $chains {lindex $chain 1}]

set removed 0
set pending [lsort -unique $touched]
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    if {[llength [$net getBTerms]] > 0 || $net in $heads} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver ne "" && [is_scan_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    } elseif {$driver eq ""} {
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}

set index 0
foreach chain $ordered_chains {
  lassign $chain order head tail
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail connect $previous
  puts "scan stitch: chain $index, [llength $order] flops"
  incr index
}
puts "scan reorder: $removed buffers on old links removed"
