# ----------------------------------------------------------------------------
# macro_op_cache.toml    Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/macro_op_cache.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/macro_op_cache.v"
def   = "build/layout/7_finish.def"
gds   = "build/layout/macro_op_cache.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/macro_op_cache_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/macro_op_cache_shift.sdc"]

# ----------------------------------------------------------------------------
# Seven-layer technology, built by flow/make_tech.py
# ----------------------------------------------------------------------------

[platform]
lef = [
  "build/tech/asap7_tech_7layer.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/models/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
