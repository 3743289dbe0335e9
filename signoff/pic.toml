include = ["signoff/pic.limits.toml", "signoff/pic.common.toml"]
design = "design.json"

# BUILT FILES
[files]
synth = "build/pic/synth.v"
odb = "build/pic/final.odb"
gds = "build/pic/final.gds"

# GOALS OF RELEASE 1.2
# Set at the RTL freeze from its first synthesis (67,264 cells) and the outline that make outline derives
# from it (220.752 x 157.68 um).
[[goal]]
figure = "synth_cells"
max = 67300

[[goal]]
figure = "die_area_um2"
max = 34809.0
