# ----------------------------------------------------------------------------
# settings.tcl    Settings of the functional ECO stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]

# ----------------------------------------------------------------------------
# Timing repair of the new cones (ps)
# ----------------------------------------------------------------------------

set ECO_ISOLATE_SLACK       30
set ECO_ISOLATE_CELL        BUFx2_ASAP7_75t_R
