include = ["signoff/pic.limits.toml", "signoff/pic.common.toml"]
name = "pic-$revision"
design = "build/$revision/design.json"

# The trial of a spare flop runs the same configuration with -D revision=metal_trial.
[vars]
revision = "metal"

# FROZEN BASE
# The revision changes M2 to M7 and their vias alone: every cell of the base, fill included, stays in its
# place, and the supply layers stay as the base drew them. M1 is not listed, because the check counts the
# VIA12 that lands on a moved M1 pin as an M1 change, and a metal revision needs one at every pin it
# moves. eco/metal_route.tcl fails on any M1 segment or patch of a rerouted net instead.
[frozen]
start = "build/pic/final.odb"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["M8", "M9"]

# SIZE OF THE REVISION
# The plan of the tone flag and ID change routes 71 nets again (69 and the port buffer's two); the first
# layout read 74 rerouted in the frozen check, which also counts the neighbours that the router moved.
# The bound allows about a third more.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# BUILT FILES
[files]
synth = "build/$revision/synth/synth.v"
odb = "build/$revision/pic/final.odb"
gds = "build/$revision/pic/final.gds"
