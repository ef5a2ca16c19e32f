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

# Layout ECO: the [frozen] table against the Release 1.7 final database and the ECO's own goals
# (cells_added, cells_moved, nets_rerouted) go here
