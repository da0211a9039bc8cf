include = ["signoff/coconut_dcu.limits.toml", "signoff/coconut_dcu.common.toml", "signoff/coconut_dcu.power.toml"]
design = "design.json"

[vars]
build = "build/flow/m9"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"
