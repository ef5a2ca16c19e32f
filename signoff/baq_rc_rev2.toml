# Sign-off configuration of baq_rc revision 2
include = ["signoff/baq_rc.limits.toml", "signoff/baq_rc.common.toml"]

# The patched tree's design JSON, written by make eco-rev2-tree (eco/rev2_design.py): its sources lie in
# build/eco_rev2/tree, since sign-off reads every path of a design JSON from the project's root
design = "build/eco_rev2/design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/baq_rc/rev2_synth/1_2_yosys.v"
odb = "build/flow/results/sky130hd/baq_rc/bands_rev2/6_final.odb"
gds = "build/flow/results/sky130hd/baq_rc/bands_rev2/6_final.gds"

# The ECO starts from Release 1.7's final database and keeps its ports, pins, outline, placement and clock
# tree. The gates listed are those of the old fan-in cones of drop_count and hrdata[1:0] that the patch left
# without a load and swept (eco/function_patch.tcl, report 5_0_function_patch_swept.txt).
[frozen]
start = "build/flow/results/sky130hd/baq_rc/bands_final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_58794_", "_58795_", "_58800_", "_58805_", "_58806_", "_58807_", "_58808_", "_58809_",
  "_58810_", "_58811_", "_58812_", "_58813_", "_58814_", "_58815_", "_58816_", "_58817_",
  "_58818_", "_58819_", "_58820_", "_58821_", "_58822_", "_58823_", "_58824_", "_58825_",
  "_58826_", "_58827_", "_58828_", "_58829_", "_58830_", "_58831_", "_58832_", "_58833_",
  "_58834_", "_58835_", "_58836_", "_58837_", "_58838_", "_58839_", "_58840_", "_58841_",
  "_58842_", "_58843_", "_58844_", "_58845_", "_58846_", "_58847_", "_58848_", "_58849_",
  "_58850_", "_58851_", "_58852_", "_58853_", "_58854_", "_58855_", "_84150_", "_84151_",
  "_84152_", "_84155_", "_84156_", "_84157_", "_84158_", "place23028", "place23202", "place24963",
  "place24964",
]
reason = "swept gates of the replaced cones of drop_count and hrdata[1:0]"

# Bounds from the size of the patch: its 107 cone cells, and as many again for the repair round's buffers,
# antenna diodes and sizing; no start cell moves; the 169 nets that the patch changes, and a little over twice
# that for the nets that the router moves beside them and the repair round's nets
[[goal]]
figure = "cells_added"
max = 214

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
