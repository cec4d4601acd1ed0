# Tabor-BFU ECO 1 sign-off configuration
include = ["signoff/tabor_bfu.limits.toml", "signoff/tabor_bfu.common.toml"]
design = "$build/eco1/src/design.json"
patience = 3

# the build folder, which make signoff passes with -D build=
[vars]
build = "build"

# the patched RTL as synthesized with release 1.2's settings, and the ECO's layout
[files]
synth = "$build/eco1/synth/tabor_bfu.v"
def = "$build/flow/results/asap7/tabor_bfu/eco1/6_final.def"
gds = "$build/flow/results/asap7/tabor_bfu/eco1/6_final.gds"

# release 1.2's routed layout from the same build
[frozen]
start = "$build/flow/results/asap7/tabor_bfu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the released layout adds and removes cells only where the patch needs them, and keeps every other cell in its place, the clock tree and the pins"
