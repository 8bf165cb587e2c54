# ----------------------------------------------------------------------------
# macro_op_cache_eco.toml    Sign-off of the crack mask read ECO
# ----------------------------------------------------------------------------

include = ["signoff/macro_op_cache.limits.toml", "signoff/macro_op_cache.block.toml"]
name    = "macro_op_cache-eco"
design  = "build/eco/$design.json"
patience = 3

[vars]
layout = "eco/layout"
design = "design"

[files]
synth = "build/eco/synth/macro_op_cache.v"
def   = "build/$layout/7_finish.def"
gds   = "build/$layout/macro_op_cache.gds"

# ----------------------------------------------------------------------------
# Release 1.1's routed database, kept
# ----------------------------------------------------------------------------

[frozen]
start  = "build/layout/7_finish.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the dead gates of the old debug word, stage-2 index and admission logic are swept once the new cones drive their pins"
except = [
# removed cells, written by scripts/eco_except.py from the import stage's list
  "_063276_", "_063277_", "_063278_", "_063279_", "_063283_", "_063284_", "_063287_", "_063290_",
  "_063291_", "_063307_", "_063317_", "_063328_", "_063339_", "_063340_", "_063341_", "_063342_",
  "_063343_", "_063344_", "_063345_", "_063346_", "_063347_", "_063348_", "_063349_", "_063360_",
  "_063369_", "_063378_", "_063387_", "_063388_", "_063389_", "_063390_", "_063391_", "_063392_",
  "_063394_", "_063395_", "_063396_", "_063397_", "_063398_", "_063407_", "_063416_", "_063425_",
  "_063434_", "_063435_", "_063436_", "_063437_", "_063438_", "_063439_", "_063440_", "_063441_",
  "_063442_", "_063443_", "_063444_", "_063453_", "_063462_", "_063471_", "_063480_", "_063481_",
  "_063482_", "_063483_", "_063484_", "_063485_", "_063486_", "_063487_", "_063488_", "_063489_",
  "_063490_", "_063499_", "_063508_", "_063517_", "_063526_", "_063527_", "_063528_", "_063529_",
  "_063530_", "_063531_", "_063532_", "_063533_", "_063534_", "_063535_", "_063536_", "_063545_",
  "_063554_", "_063563_", "_063572_", "_063573_", "_063574_", "_063575_", "_063576_", "_063577_",
  "_063578_", "_063579_", "_063580_", "_063581_", "_063582_", "_063591_", "_063600_", "_063609_",
  "_063618_", "_063619_", "_063620_", "_063621_", "_063622_", "_063623_", "_063624_", "_063625_",
  "_063626_", "_063627_", "_063628_", "_063637_", "_063646_", "_063655_", "_063664_", "_063665_",
  "_067273_", "_067274_", "_067275_", "_067276_", "_067277_", "_067278_", "_067279_", "_067280_",
  "_067281_", "_067282_", "_067283_", "_067284_", "_067285_", "_067286_", "_067287_", "_067288_",
  "_067289_", "_067290_", "_094611_", "_094612_", "_094957_", "load_slew12333", "rebuffer13321",
  "rebuffer13427", "rebuffer13428", "rebuffer13429", "rebuffer13430", "rebuffer16757",
  "rebuffer16791", "rebuffer6227", "rebuffer9212", "rebuffer9213", "rebuffer9214",
# end of removed cells
]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.008

[[goal]]
figure = "power_mw"
max    = 129.9
