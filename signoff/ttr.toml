include = "signoff/ttr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ttr/1_synth.v"
odb = "build/ttr/6_final.odb"
gds = "build/ttr/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/constraints/ttr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ttr_shift.sdc"]
