include = ["signoff/coconut_dcu.limits.toml", "signoff/coconut_dcu.common.toml", "signoff/coconut_dcu.power.toml"]
design = "design.json"

[vars]
build = "build/flow/m9"
eco = "build/eco"

[files]
synth = "$build/synth.v"
odb = "$eco/eco.odb"
gds = "$eco/eco.gds"

# CLOCK-ROOT ECO
[frozen]
start = "$build/final.odb"
keep = ["logic", "pins", "outline", "placement"]
