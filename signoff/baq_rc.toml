# Sign-off configuration of baq_rc
include = ["signoff/baq_rc.limits.toml", "signoff/baq_rc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/baq_rc/synth/1_2_yosys.v"
odb = "build/flow/results/sky130hd/baq_rc/bands_final/6_final.odb"
gds = "build/flow/results/sky130hd/baq_rc/bands_final/6_final.gds"
