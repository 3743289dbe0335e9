include = ["signoff/pic.limits.toml", "signoff/pic.common.toml"]
design = "design.json"

# BUILT FILES
[files]
synth = "build/pic/synth.v"
odb = "build/pic/final.odb"
gds = "build/pic/final.gds"
