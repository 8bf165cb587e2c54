# ----------------------------------------------------------------------------
# layout_hooks.tcl    Options that only laypnr takes
# ----------------------------------------------------------------------------

# laypnr's repair_timing also pads hold endpoints that already meet the
# margin, which cost 2,600 buffers in one trial; OpenROAD's repairs only the
# ends under it. -hold_missed_only keeps to those ends, and -hold_beyond aims
# them 3 ps past the margin, for the wires that routing adds.
set HOLD_REPAIR_OPTIONS {-hold_missed_only -hold_beyond 3}

# laypnr's setup repair weighs cell area against period and stops where a
# step gains less than it costs. On release 2.0's routed layout the ECO stage
# stopped at +11.5 ps against its 15 ps setup margin with 124% of the cells'
# area still free (RSZ-9933), and named -area_per_period 10 to 30 for a core
# with room; 10 is the least of that range.
proc eco_repair_config {} {
  set_opt_config -area_per_period 10
}
