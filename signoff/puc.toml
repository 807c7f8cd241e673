include = ["signoff/puc.limits.toml", "signoff/puc_block.toml"]
design = "design.json"

# the 1.125 GHz grade of the one layout; signoff/puc_1200.toml signs off the same database at
# 1.2 GHz, and constraints/grades.tsv gives both grades' periods and derived bounds
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
final_odb = "build/flow/results/asap7/puc/closure/7_eco.odb"
final_gds = "build/flow/results/asap7/puc/closure/7_eco.gds"

[files]
synth = "build/flow/results/asap7/puc/closure/1_2_yosys.v"
odb = "$final_odb"
gds = "$final_gds"

# own checks of make signoff, each shown to fail on a defect planted in the copy's final
# database or RTL; the commands are those of make signoff, with relative paths
[[fault]]
name = "clock_root_tap"
build = "openroad -no_init -exit tests/faults/clock_root_tap.tcl"
needs = ["build/flow/results/asap7/puc/closure/7_eco.odb", "build/flow/results/asap7/puc/closure/7_eco.spef"]
command = "env CLOCK_ODB=build/flow/results/asap7/puc/closure/7_eco.odb CLOCK_SPEF_SLOW=build/flow/results/asap7/puc/closure/7_eco.spef CLOCK_SPEF_FAST=build/flow/results/asap7/puc/closure/7_eco.spef FLOW_HOME=/opt/orfs/flow openroad -no_init -exit scripts/clock_check.tcl"
says = "clock_check slow: FAIL, skew"

[[fault]]
name = "scan_chain_break"
build = "openroad -no_init -exit tests/faults/scan_chain_break.tcl"
needs = ["build/flow/results/asap7/puc/closure/7_eco.odb"]
command = "scripts/scan_shift/run.sh build/flow/results/asap7/puc/closure/7_eco.odb"
says = "not one scan input or scan_out"

# the chain still traces, so only the shift simulation can see this one
[[fault]]
name = "scan_negedge_flop"
build = "openroad -no_init -exit tests/faults/scan_negedge_flop.tcl"
needs = ["build/flow/results/asap7/puc/closure/7_eco.odb"]
command = "scripts/scan_shift/run.sh build/flow/results/asap7/puc/closure/7_eco.odb"
says = "FAIL scan shift: 1 chains wrong"

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -exit tests/faults/slvt_swap.tcl"
needs = ["build/flow/results/asap7/puc/closure/7_eco.odb", "build/flow/results/asap7/puc/closure/1_synth.odb"]
command = "env PLACED_ODB=build/flow/results/asap7/puc/closure/7_eco.odb FLOW_VARIANT=closure openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: SLVT share"

[[fault]]
name = "spare_group_removed"
build = "openroad -no_init -exit tests/faults/spare_group_removed.tcl"
needs = ["build/flow/results/asap7/puc/closure/7_eco.odb", "build/flow/results/asap7/puc/closure/1_synth.odb"]
command = "env PLACED_ODB=build/flow/results/asap7/puc/closure/7_eco.odb FLOW_VARIANT=closure openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: spare reach"

[[fault]]
name = "spare_input_floating"
build = "openroad -no_init -exit tests/faults/spare_input_floating.tcl"
needs = ["build/flow/results/asap7/puc/closure/7_eco.odb", "build/flow/results/asap7/puc/closure/1_synth.odb"]
command = "env PLACED_ODB=build/flow/results/asap7/puc/closure/7_eco.odb FLOW_VARIANT=closure openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: free spare inputs off their group's tie-low"

[[fault]]
name = "cout_valid_reset"
patch = "tests/faults/cout_valid_reset.patch"
command = "scripts/xprop/run.sh"
says = "cout_valid x"

[[fault]]
name = "correction_rounding"
patch = "tests/faults/correction_rounding.patch"
command = "tb/unit/run.sh"
says = "FAIL correction_tb"

# the zero test must keep its bit-63 term, or a header with bunch ID 0 and no flags is lost;
# the bench's zero run and the unit bench both carry such a header
[[fault]]
name = "zero_test_no_bit63"
patch = "tests/faults/zero_test_no_bit63.patch"
fails = "bench"

[[fault]]
name = "zero_test_no_bit63_unit"
patch = "tests/faults/zero_test_no_bit63.patch"
command = "tb/unit/run.sh"
says = "FAIL correction_tb"
