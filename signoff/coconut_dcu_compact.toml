include = ["signoff/coconut_dcu.limits.toml", "signoff/coconut_dcu.common.toml", "signoff/coconut_dcu_compact.power.toml"]
design = "design-1.2.json"

[vars]
build = "build/flow/compact"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# OUTLINE
# Release 2.0's die, 1627.29 x 1084.86 um at 1.5:1 (Specification,
# Release 2.0), within the outline target of the die shrink.
[[goal]]
figure = "die_area_um2"
max = 1775000
