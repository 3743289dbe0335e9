include = ["signoff/pic.limits.toml", "signoff/pic.common.toml"]
name = "pic-$revision"
design = "build/$revision/design.json"

# The trial of a spare flop runs the same configuration with -D revision=metal_trial.
[vars]
revision = "metal"

# FROZEN BASE
# The revision changes M2 to M7 and their vias alone: every cell of the base, fill included, stays in its
# place, and M1 and the supply layers stay as the base drew them.
[frozen]
start = "build/pic/final.odb"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["M1", "M8", "M9"]

# SIZE OF THE REVISION
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# BUILT FILES
[files]
synth = "build/$revision/synth/synth.v"
odb = "build/$revision/pic/final.odb"
gds = "build/$revision/pic/final.gds"
