include = ["signoff/coconut_dcu.limits.toml", "signoff/coconut_dcu.common.toml", "signoff/coconut_dcu.power.toml"]
design = "design-1.2.json"

[vars]
eco = "build/eco-1.2"

[files]
synth = "build/synth-1.2/synth.v"
odb = "$eco/eco.odb"
gds = "$eco/eco.gds"

# COEFFICIENT-BOUND ECO
# Logic is not kept, because the ECO changes the set loader's function. It
# adds cells and moves loads onto them, and removes, moves or resizes no
# cell, so nothing needs an except. The fill cells that it takes out are
# left out of the check.
[frozen]
start = "build/eco/eco.odb"
keep = ["pins", "outline", "placement"]
