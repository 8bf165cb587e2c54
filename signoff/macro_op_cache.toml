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
