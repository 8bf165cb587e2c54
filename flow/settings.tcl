# ----------------------------------------------------------------------------
# settings.tcl    Layout settings by stage of the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------

set DESIGN_NAME             macro_op_cache
set PLATFORM_DIR            $::env(PLATFORM_DIR)
set TECH_DIR                $::env(TECH_DIR)
set LAYOUT_DIR              $::env(LAYOUT_DIR)
set NETLIST                 $::env(NETLIST)
set SDC_FUNC                $::env(SDC_FUNC)
set FLOW_DIR                [file dirname [file normalize [info script]]]
set CORE_CLOCK_PORT         clk
set FABRIC_CLOCK_PORT       hclk
set THREADS                 [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set_thread_count $THREADS
file mkdir $LAYOUT_DIR

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set LIB_DIR                 $PLATFORM_DIR/lib/NLDM
set VT_LIST                 {RVT LVT SLVT}
set CORNERS                 {slow fast}
set CORNER_TAG(slow)        SS
set CORNER_TAG(fast)        FF
set MACRO_LIB_FILES         [list $LIB_DIR/fakeram7_64x28.lib \
                                  $LIB_DIR/fakeram7_64x21.lib \
                                  $LIB_DIR/fakeram7_64x256.lib]

foreach corner $CORNERS {
  set tag $CORNER_TAG($corner)
  set LIB_FILES($corner) {}
  foreach vt $VT_LIST {
    lappend LIB_FILES($corner) \
      $LIB_DIR/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $LIB_DIR/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  set LIB_FILES($corner) [concat $LIB_FILES($corner) $MACRO_LIB_FILES]
}

# Repair may use HB delay cells for hold, though the other xp sizes stay out.
set DONT_USE_CELLS          {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set DONT_USE_EXCEPT         {HB*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set CORE_UTILIZATION        56
# Core of release 1.1 (run 6), kept by every later release so that the
# outline, pins and macro places stay. Sized by the utilization alone, the
# merged RTL's larger netlist grew the die from 187.272 x 242.190 um to
# 187.866 x 243.000 um (run 25); the utilization then reads 56.4%. Empty,
# the core follows CORE_UTILIZATION and CORE_ASPECT_RATIO.
set CORE_SIZE               {182.952 237.870}
set CORE_ASPECT_RATIO       1.3
set CORE_MARGIN             2.16
set PLACE_SITE              asap7sc7p5t
set TAP_CELL_NAME           TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE        25
set MACRO_PLACE_HALO        {1.08 1.08}
set MACRO_CHANNEL_MIN       5.0

# Data columns: x of each column, pin edge, y of each way from the bottom
set DATA_MACRO              fakeram7_64x256
set DATA_COLUMN_X           {0.0 56.0}
set DATA_COLUMN_ORIENT      {MY R0}
set DATA_WAY_Y              {0.0 47.52 101.52 149.04}
set DATA_TOP                196.0

# North strip: tag over metadata in pairs, two rows of two facing units
set TAG_MACRO               fakeram7_64x28
set META_MACRO              fakeram7_64x21
set NORTH_RIGHT_X           89.25
set NORTH_TOP_MARGIN        2.16
set NORTH_ROW_PITCH         18.16
set NORTH_PAIR_GAP          11.68
set NORTH_UNIT_CHANNEL      12.96
set NORTH_UNIT_GAP          2.16

# ----------------------------------------------------------------------------
# Pins: side, span along the edge (core microns) and layers
# ----------------------------------------------------------------------------

set PIN_LAYERS_HOR          {M4 M6}
set PIN_LAYERS_VER          {M5 M7}
set PIN_GROUPS {
  fetch    top     10.0   90.0   {fetch_*}
  fill     left    150.0  top    {fill_*}
  rename   right   0.0    top    {flush_* rename_*}
  l2in     bottom  95.0   140.0  {l2fill_in_*}
  l2out    top     95.0   140.0  {l2fill_out_*}
  south    bottom  140.0  right  {ahb_* scan_* clk hclk rst_n}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set PDN_RAIL_WIDTH          0.018
set PDN_M5_WIDTH            0.12
set PDN_M5_PITCH            2.7
set PDN_M5_OFFSET           1.35
set PDN_M6_WIDTH            0.288
set PDN_M6_PITCH            5.4
set PDN_M6_OFFSET           2.7
set PDN_M7_WIDTH            0.544
set PDN_M7_PITCH            10.8
set PDN_M7_OFFSET           2.4
set PDN_M6_SHARE_MAX        15.0
set PDN_M7_SHARE_MAX        25.0
set PDN_V6_CUT_PITCH        {0.34 0.08}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set MIN_ROUTING_LAYER       M2
set MAX_ROUTING_LAYER       M7
set MIN_CLK_ROUTING_LAYER   M4
set CLOCK_WIRE_LAYER        M5

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set PLACE_DENSITY           0.62
set SCAN_CORE_CHAINS        28
set SCAN_FABRIC_CHAINS      1
set SCAN_CHAIN_MAX          650
set SCAN_ENABLE             scan_en
set SCAN_SKIP_PATTERN       *stage1_q*
set SCAN_SIBLING_ORDER      place
set TIE_LO_CELL             TIELOx1_ASAP7_75t_R
set PORT_BUFFER_CELL        BUFx2_ASAP7_75t_R
# A data input's first cell stands within this many um of its pin, so that the
# timing view's lumped pin capacitance gives the driver the delay that the
# routed net gives it. The timed placement leaves its own buffers on some
# inputs, up to 82 um from the pin, and the port buffering skips those ports;
# with the first cell 75 um away the view read the fill bus's hold 4.9 ps
# better than the block (run 22), and the enable of a clock gate 6.7 ps worse
# in setup (trial v of run 22). Inputs along the data arrays keep their buffers
# in the first rows beside the arrays, up to 52 um from the pin.
set PORT_FIRST_CELL_REACH   10.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set SPARE_PREFIX            spare_
set SPARE_PITCH             20.0
set SPARE_REACH             10.0
set SPARE_COVER             14.5
set SPARE_TIE_CELL          TIELOx1_ASAP7_75t_R
set SPARE_CELLS {
  nand2  NAND2xp5_ASAP7_75t_R  2
  nor2   NOR2xp33_ASAP7_75t_R  2
  inv    INVx1_ASAP7_75t_R     2
  buf    BUFx2_ASAP7_75t_R     1
  aoi21  AOI21xp5_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R    1
  flop   SDFHx1_ASAP7_75t_R    1
}

# ----------------------------------------------------------------------------
# Clock tree and timing repair (ps)
# ----------------------------------------------------------------------------

set CTS_ROOT_BUFFER         BUFx12f_ASAP7_75t_R
set CTS_ROOT_NAME           core_clock_root
set CTS_BUF_LIST            {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set CTS_MAX_SKEW            30

# Leaves aim at 50 ps at the registers, slow corner, where the builder's own
# aim was 37.5 ps. The 60 ps limit holds at the typical corner, and the
# looser aim takes about 90 buffers out of the tree, which brought the
# block's power under release 1.2's 129.78 mW (run 18, trial h).
set CTS_MAX_SLEW            50
set CLOCK_GATE_PATTERN      ICG*

# A single-fanout buffer ahead of a clock gate is removed only where its
# input reads no more than the leaves' aim (slow corner, placement estimate),
# so the gate sees no worse slew than a register.
set LONE_BUFFER_MAX_SLEW    $CTS_MAX_SLEW

# A clock pin over 60 ps at the slow corner on the placement estimate (about
# 52 ps at the typical corner, where the limit is 60) moves to a nearer net
# of its gating domain whose arrival differs by at most 10 ps at each corner,
# a third of the tree's skew aim.
set CLOCK_PIN_MAX_SLEW      60
set CLOCK_PIN_REACH         30
set CLOCK_PIN_SKEW          10
set CLOCK_PIN_TRIES         4

# A clock gate whose port registers come more than 30 ps before the
# registers' mean at the slow corner on the placement estimate (the
# sign-off's bar is 5% of the period, 45 ps, and the routed arrivals of
# such branches read up to 20 ps earlier still) gets one clock buffer of
# about 25 ps before its clock pin for each 25 ps that it is early beyond
# half of that, two at most. At 20 ps a third gate got a buffer, and the
# repairs after it took the cell area 15 um2 over release 1.2's (run 21).
set PORT_BRANCH_EARLY       30
set PORT_BRANCH_STEP        25
set PORT_BRANCH_BUFFERS     2
set PORT_BRANCH_BUFFER      BUFx4_ASAP7_75t_R
# Ports whose paths carry no port budget: scan, resets and the AHB clock's
set PORT_BRANCH_SKIP_PORTS  {scan_* rst_n ahb_*}

set SRAM_CLOCK_BUFFER       BUFx12f_ASAP7_75t_R
set SRAM_CLOCK_DELAY        {45 20}
set SRAM_CLOCK_REACH        80

set SETUP_SLACK_MARGIN      0
set ECO_PAD_CELL            BUFx2_ASAP7_75t_R
set ECO_PAD_SETUP_COST      55
set ECO_PAD_ROUNDS          4

# Hold cells that the ECO stage may take off paths short of setup: the
# kit's delay cells, which only hold repair places. A cell goes only if the
# hold through it keeps 15 ps over the margin once its delay is gone, on the
# global-route estimate: with 3 ps, one SRAM address pin behind a removed
# cell read 3.6 ps short of hold once routed (run 21). Three rounds reach
# strings of three.
set ECO_HOLD_CELL_PATTERN   HB*
set ECO_UNPAD_HOLD_SPARE    15
set ECO_UNPAD_ROUNDS        3

# Hold margins. The ECO stage repairs on the sign-off's own extraction, with
# which the flow's hold agreed within 0.7 ps on release 1.1's layout (run
# 17), so it keeps the +5 ps target and 1 ps for that gap. The tree and
# global-route stages repair on estimates that read single ends 6.6 and
# 8.1 ps too optimistic at the 99th percentile and the worst end 4 to 7 ps too
# pessimistic; they aim at the target alone and leave the rest to the ECO
# stage, since their 10 ps cost about 2,000 hold cells more (run 18).
set HOLD_SLACK_MARGIN       5
set ECO_HOLD_SLACK_MARGIN   6

# The flow's setup agreed within 0.4 ps in the functional mode on release
# 1.1's layout (run 17). On release 2.0's layout the sign-off read the worst
# port paths 4 ps worse than the flow (+11.4 against +15.4 ps, run 21, trial
# t), counting their budgets from a reference register that arrived 8 ps
# later than the flow's. The ECO stage aims 5 ps over the +15 ps goal.
set ECO_SETUP_SLACK_MARGIN  20
set HOLD_REPAIR_OPTIONS     {}
set SLEW_MARGIN             10
set CAP_MARGIN              10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set GLOBAL_ROUTE_ADJUSTMENT {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set DETAILED_ROUTE_ITERS    64
set FILL_CELLS              {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set EXTRACTION_RULES        $PLATFORM_DIR/rcx_patterns.rules
set EXTRACTION_MODEL_INDEX  0
set EXTRACTION_EXE          [expr {[info exists ::env(EXTRACTION_EXE)] ? $::env(EXTRACTION_EXE) : "openroad"}]

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------

# Options that only the installed router takes are kept with its commands.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc read_technology {} {
  # Technology LEF first: the one file that defines the routing layers
  set tech {}
  set others {}
  foreach file [lsort [glob $::TECH_DIR/*.lef]] {
    set handle [open $file]
    set head [read $handle 200000]
    close $handle
    if {[regexp -line {^LAYER\s+M1\s*$} $head]} {
      lappend tech $file
    } else {
      lappend others $file
    }
  }
  if {[llength $tech] != 1} {
    error "expected one technology LEF in $::TECH_DIR, found [llength $tech]"
  }
  foreach file [concat $tech $others] {
    read_lef $file
  }
}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file $::LIB_FILES($corner) {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file $::LIB_FILES([lindex $corners 0]) {
      read_liberty $file
    }
  }
}

proc apply_dont_use {} {
  set cells {}
  foreach pattern $::DONT_USE_CELLS {
    foreach cell [get_lib_cells -quiet */$pattern] {
      set name [get_name $cell]
      set kept 0
      foreach except $::DONT_USE_EXCEPT {
        if {[string match $except $name]} {
          set kept 1
        }
      }
      if {!$kept} {
        lappend cells $cell
      }
    }
  }
  set_dont_use $cells
}

proc write_stage {stage} {
  write_db  $::LAYOUT_DIR/$stage.odb
  write_def $::LAYOUT_DIR/$stage.def
}

# The kit's values, for the layers that the seven-layer stack keeps.
proc set_layer_parasitics {} {
  set tech [[ord::get_db] getTech]
  set handle [open $::PLATFORM_DIR/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_(layer|wire)_rc} $line]} {
      continue
    }
    if {[regexp {\-(layer|via)\s+(\S+)} $line -> kind layer] && [$tech findLayer $layer] eq "NULL"} {
      continue
    }
    eval $line
  }
  close $handle
  set_cut_resistances
}

# The technology LEF gives the cuts no resistance, so extraction takes each
# via's from the kit's file (kilohms there, ohms in the database), as the
# sign-off does: V1 to V3 17.2, V4 and V5 11.8, V6 8.2.
proc set_cut_resistances {} {
  set tech [[ord::get_db] getTech]
  set handle [open $::PLATFORM_DIR/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+\-via\s+(\S+).*\-resistance\s+(\S+)} $line -> layer kilohms]
        && [$tech findLayer $layer] ne "NULL"} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $handle
}

# The router's own extractor disagreed with the sign-off's on the same
# layout (11% more capacitance in total, 21% more on the median net) under
# every option that was tried ("Tools", section Steps), so the routed DEF
# is extracted in OpenRCX with the sign-off's rules, model and cut
# resistances.
proc extract_routed {stage spef} {
  file delete $spef
  exec env LAYOUT_HOOKS= EXTRACT_DEF=$::LAYOUT_DIR/$stage.def EXTRACT_SPEF=$spef \
    $::EXTRACTION_EXE -exit -no_init -no_splash $::FLOW_DIR/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "extraction of $stage wrote no parasitics"
  }
}

proc load_stage {previous corners} {
  read_technology
  read_libraries $corners
  read_db $::LAYOUT_DIR/$previous.odb
  read_sdc $::SDC_FUNC
  set_layer_parasitics
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
                     -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  apply_dont_use
}

# Slowest slew at the clock pins of the clock gates, the registers and the
# spare flops, at the slow corner. The limit of 60 ps holds at the typical
# corner, which the sign-off times, so the flow only reports it.
proc report_clock_gate_slew {} {
  foreach kind {gate register spare} {
    set worst($kind) 0.0
    set where($kind) ""
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::CLOCK_GATE_PATTERN $master]} {
      set kind gate
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set kind [expr {[string match ${::SPARE_PREFIX}* [$inst getName]] ? "spare" : "register"}]
    } else {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst($kind)} {
        set worst($kind) $slew
        set where($kind) [$inst getName]/CLK
      }
    }
  }
  puts [format "clock gate slew: worst %.1f ps at %s, slow corner" $worst(gate) $where(gate)]
  puts [format "register clock slew: worst %.1f ps at %s, slow corner" $worst(register) $where(register)]
  puts [format "spare flop clock slew: worst %.1f ps at %s, slow corner" $worst(spare) $where(spare)]
}
