# ----------------------------------------------------------------------------
# scan_swap.tcl    Flops to scan flops of matching drive
# ----------------------------------------------------------------------------

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Scan enable from its port; scan inputs tied low until the chains are stitched
  set enable_port [$block findBTerm $::SCAN_ENABLE]
  if {$enable_port eq "NULL"} {
    error "no port $::SCAN_ENABLE"
  }
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $::SCAN_ENABLE]
    $enable_port connect $enable
  }
  set tie     [odb::dbInst_create $block [$db findMaster $::TIE_LO_CELL] scan_tie_lo]
  set tie_net [odb::dbNet_create $block scan_tie_lo]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  set skipped 0
  set scanned 0
  set refused {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    if {[string match $::SCAN_SKIP_PATTERN $name]} {
      incr skipped
      continue
    }
    if {[string match SDF* $master]} {
      incr scanned
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend refused "$name ($master)"
      continue
    }

    # The scan flop has two pins more, so it replaces the flop under its name.
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
  }

  puts "scan swap: $swapped flops swapped, $scanned already scan flops, $skipped synchronizer first stages left alone"
  if {[llength $refused] > 0} {
    puts "scan swap: no scan twin for [llength $refused] flops:"
    foreach line [lrange $refused 0 19] {
      puts "  $line"
    }
    error "scan swap left [llength $refused] flops without scan"
  }
}
