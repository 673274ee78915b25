include = ["signoff/tce.limits.toml", "signoff/tce_block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tce.v"
def = "build/flow/results/asap7/tce/base/6_final.def"
gds = "build/flow/results/asap7/tce/base/6_final.gds"
