# ----------------------------------------------------------------------------
# floorplan_bad_settings.tcl    Settings that the floorplan check must reject
# ----------------------------------------------------------------------------

set CORE_UTILIZATION        70
set CORE_ASPECT_RATIO       1.0
set CORE_MARGIN             2.16
set MACRO_PLACE_HALO        {0.0 0.0}
set PIN_LAYERS_HOR          {M4 M8}
set PIN_LAYERS_VER          {M5 M9}
set PDN_M6_SHARE_MAX        20.0
set PDN_M7_SHARE_MAX        25.0
set MIN_ROUTING_LAYER       M2
set MAX_ROUTING_LAYER       M9
set MIN_CLK_ROUTING_LAYER   M4
set SCAN_CORE_CHAINS        14
set SCAN_FABRIC_CHAINS      1
set SCAN_CHAIN_MAX          1300
