include = ["signoff/pic.limits.toml", "signoff/pic.common.toml"]
name = "pic-eco"
design = "build/eco/design.json"

# FROZEN RELEASE
[frozen]
start = "build/pic/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_090740_", "_090741_", "_090743_", "_090744_", "_125362_", "_125363_", "_125544_", "_125545_",
          "_125546_", "_125551_", "_125556_", "_125561_", "_125562_", "_125563_", "_125564_", "_125565_"]
reason = "gates of the old next-state logic of the seven changed registers, left without a load by the new cones and removed"

# SIZE OF THE ECO
# The plan: the cone comparison of the patched netlist gives 7 changed registers, 73 gates to add and 16
# to remove, and 134 nets to route again. Each bound allows about a third more for the repair.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "nets_rerouted"
max = 180

# BUILT FILES
[files]
synth = "build/eco/synth/synth.v"
odb = "build/eco/pic/final.odb"
gds = "build/eco/pic/final.gds"
