include = "signoff/pca.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pca/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pca/base/6_final.odb"
gds = "build/flow/results/asap7/pca/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pca_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
