# ----------------------------------------------------------------------------
# macro_op_cache.block.toml    Modes, macros, scan and crossings of the block
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_xing_fabric.request_q", "u_xing_core.acknowledge_q", "u_xing_core.ready_q"]
reason = "request and acknowledge levels of the four-phase handshake, and the core's ready state seen by the fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_xing_fabric.kind_q", "u_xing_fabric.payload_q", "u_xing_core.response_q"]
reason = "command word and returned debug data, held stable while the request or acknowledge is high"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is taken as a word, SEQ and NONSEQ start a transfer alike, and the registers hold no bit above 13"
