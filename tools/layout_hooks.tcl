# ----------------------------------------------------------------------------
# layout_hooks.tcl    Options that only laypnr takes
# ----------------------------------------------------------------------------

# laypnr's repair_timing also pads hold endpoints that already meet the
# margin, which cost 2,600 buffers in one trial; OpenROAD's repairs only the
# ends under it. -hold_missed_only keeps to those ends, and -hold_beyond aims
# them 3 ps past the margin, for the wires that routing adds.
set HOLD_REPAIR_OPTIONS {-hold_missed_only -hold_beyond 3}
