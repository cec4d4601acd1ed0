# Tabor-BFU sign-off configuration
include = ["signoff/tabor_bfu.limits.toml", "signoff/tabor_bfu.common.toml"]
design = "design.json"
patience = 3

# the build folder and release 1.0's floorplan, which make signoff passes
# with -D build= and -D release=
[vars]
build = "build"
release = "build/release-1.0"

[files]
synth = "$build/synth/tabor_bfu.v"
def = "$build/flow/results/asap7/tabor_bfu/base/6_final.def"
gds = "$build/flow/results/asap7/tabor_bfu/base/6_final.gds"

# release 1.0's floorplan, rebuilt by make release-start
[frozen]
start = "$release/tabor_bfu_floorplan.def"
keep = ["pins", "pin_order", "outline"]
reason = "chip integration places the block by release 1.0's outline and pins, so later releases keep the die, the core and every pin with its edge and order"

