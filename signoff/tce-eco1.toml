include = ["signoff/tce.limits.toml", "signoff/tce_block.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/tce.v"
def = "build/eco1/layout/tce_eco1.def"
gds = "build/eco1/layout/tce_eco1.gds"

# the change is made in metal on the release 1.2 layout, with its spare cells
[frozen]
start = "build/flow/results/asap7/tce/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
# every layer outside the change's set (V1 to M4) is frozen; M1 stays out of the list, because a new V1
# via counts as a change on M1 too, and the per-layer XOR of the GDS shows whether the M1 mask differs
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 2 is a metal-only change: the spare cells are rewired and only the changed nets are routed, on M2 to M4 with vias V1 to V3"
