include = ["signoff/puc_1200.limits.toml", "signoff/puc_block.toml"]
design = "design_1200.json"

# the 1.2 GHz grade of the one layout, the database that signoff/puc.toml signs off at
# 1.125 GHz; the flow closes it under these constraints (constraints/grades.tsv)
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

[vars]
final_odb = "build/flow/results/asap7/puc/closure/7_eco.odb"
final_gds = "build/flow/results/asap7/puc/closure/7_eco.gds"

[files]
synth = "build/flow/results/asap7/puc/closure/1_2_yosys.v"
odb = "$final_odb"
gds = "$final_gds"
