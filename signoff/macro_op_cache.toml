# ----------------------------------------------------------------------------
# macro_op_cache.toml    Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/macro_op_cache.limits.toml", "signoff/macro_op_cache.block.toml"]
design  = "design.json"
patience = 3

[vars]
layout = "layout"

[files]
synth = "build/synth/macro_op_cache.v"
def   = "build/$layout/7_finish.def"
gds   = "build/$layout/macro_op_cache.gds"

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"            # worst of both modes, slow corner
min    = 0.015

[[goal]]
figure = "hold_slack_ns"             # worst of both modes and all corners
min    = 0.005

[[goal]]
figure = "power_mw"                  # spares included; release 1.2 drew 129.78
max    = 129.78

[[goal]]
figure = "clock_slew_ps"             # clock pins, typical corner
max    = 60
