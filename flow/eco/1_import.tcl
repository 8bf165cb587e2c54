# ----------------------------------------------------------------------------
# 1_import.tcl    Changed cones into the released routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_technology
read_libraries $CORNERS
read_db $::env(ECO_START)
read_sdc $SDC_FUNC

set block [ord::get_db_block]
set db    [ord::get_db]

set new_cells  {}
set old_nets   {}
set touched    [dict create]
set leaf_nets  [dict create]
set made       [dict create]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUFx* $master] || [string match HB* $master]}]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Leaves: nets that the cones read in the released design
# ----------------------------------------------------------------------------

# A net that feeds a register is taken before the repair and hold buffers
# that the layout put in front of it. A port is taken behind its own buffers.
proc eco_leaf {id kind args} {
  set block $::block
  switch $kind {
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco import: no instance $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $id]
        $iterm connect $net
      }
    }
    dnet {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco import: no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      while {1} {
        set source [output_iterm $net]
        if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
          break
        }
        set net [[[$source getInst] findITerm A] getNet]
      }
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco import: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      while {1} {
        set loads [input_iterms $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
          break
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    const {
      set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$::db findMaster $master] ${id}_tie]
      set net [odb::dbNet_create $block $id]
      [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
      lappend ::new_cells [$tie getName]
    }
    default {
      error "eco import: unknown leaf kind $kind"
    }
  }
  dict set ::made $id $net
  dict set ::touched [$net getName] 1
  dict set ::leaf_nets [$net getName] 1
}

proc net_of {id} {
  if {![dict exists $::made $id]} {
    dict set ::made $id [odb::dbNet_create $::block $id]
    dict set ::touched $id 1
  }
  return [dict get $::made $id]
}

# ----------------------------------------------------------------------------
# Cells of the cones, and the changed pins
# ----------------------------------------------------------------------------

proc eco_cell {name master connections original} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin id} $connections {
    [$inst findITerm $pin] connect [net_of $id]
  }
  lappend ::new_cells $name
}

proc eco_endpoint {name pin id} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco import: no changed element $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $id]
  lappend ::old_nets [$old getName]
  dict set ::touched [$old getName] 1
}

source $::env(ECO_CONES)
puts "eco import: [llength $new_cells] cells added, [llength $old_nets] pins moved to new cones"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Gates, buffers and hold cells whose outputs no longer reach a pin or port
# are removed, back along their inputs. Registers, clock gates and macros stay.
set removed {}
set queue   $old_nets
while {[llength $queue]} {
  set name  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net   [$block findNet $name]
  if {$net eq "NULL" || [llength [input_iterms $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set source [output_iterm $net]
  if {$source ne "NULL"} {
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram|TAPCELL|FILLER|TIE)} $master]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [input_iterms $other]] || [llength [$other getBTerms]]} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco import: [llength $removed] dead cells removed"

global_connect

# ----------------------------------------------------------------------------
# Database and lists for the next stages
# ----------------------------------------------------------------------------

write_stage eco_1_import
foreach {file items} [list new_cells $new_cells removed_cells $removed touched_nets [dict keys $touched] \
                            leaf_nets [dict keys $leaf_nets]] {
  set handle [open $LAYOUT_DIR/eco_1_$file.txt w]
  puts $handle [join [lsort $items] \n]
  close $handle
}
