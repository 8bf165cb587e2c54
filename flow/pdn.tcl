# ----------------------------------------------------------------------------
# pdn.tcl    Rails, M5/M6/M7 straps, macro grids and strap shares
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The kit's M1 rails are 18 nm wide; M2 rails over them carry the vias up to M5.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays break the 45 nm cut spacing of the sign-off deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Fakeram supplies are M4 stripes across the macro; the core's M5 crosses them.
define_pdn_grid -name macros -macro -cells {fakeram7_.*} -voltage_domains CORE \
  -halo [concat $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Strap shares
# ----------------------------------------------------------------------------

# A track counts as taken where a least-width wire on it would come closer
# to a strap than the layer's spacing.
set block [ord::get_db_block]
set tech  [$block getTech]
set core  [$block getCoreArea]
foreach layer_name {M6 M7} {
  set layer      [$tech findLayer $layer_name]
  set grid       [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set reach      [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set low  [$core yMin]
    set high [$core yMax]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set low  [$core xMin]
    set high [$core xMax]
  }
  set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
  set last  [expr {min($count - 1, ($high - $origin) / $step)}]
  array unset taken
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          set near [expr {[$box yMin] - $reach}]
          set far  [expr {[$box yMax] + $reach}]
        } else {
          set near [expr {[$box xMin] - $reach}]
          set far  [expr {[$box xMax] + $reach}]
        }
        for {set index [expr {max($first, ($near - $origin) / $step)}]} {$index <= $last} {incr index} {
          set track [expr {$origin + $index * $step}]
          if {$track >= $far} {
            break
          }
          if {$track > $near} {
            set taken($index) 1
          }
        }
      }
    }
  }
  set total [expr {$last - $first + 1}]
  set share [expr {100.0 * [array size taken] / $total}]
  set limit [set PDN_${layer_name}_SHARE_MAX]
  puts [format "pdn: %s straps take %d of %d tracks (%.1f%%, limit %.0f%%)" $layer_name [array size taken] $total $share $limit]
  if {$share > $limit} {
    error "pdn: $layer_name strap share [format %.1f $share]% over $limit%"
  }
}
