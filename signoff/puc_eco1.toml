include = ["signoff/puc.limits.toml", "signoff/puc_block.toml"]
name = "puc_eco1"
design = "build/eco1/design.json"

[vars]
base_odb = "build/flow/results/asap7/puc/closure/7_eco.odb"
final_odb = "build/flow/results/asap7/puc/closure/8_eco1.odb"
final_gds = "build/flow/results/asap7/puc/closure/8_eco1.gds"

[files]
synth = "build/flow/results/asap7/puc/eco1/1_2_yosys.v"
odb = "$final_odb"
gds = "$final_gds"

# ECO 1 is a metal-only change on the base's routed database
[frozen]
start = "$base_odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "ECO 1 connects spare cells in the metal and via layers only; every cell, its place, the pins, the outline and the clock tree stay those of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ECO 1 touches 29 nets: the 17 data nets and the valid net it taps, its 7 new nets and the
# tie-low nets of the 4 groups it takes cells from; the detailed router also rips up and
# routes again neighbours of those nets (54 in run eco1-a), so the bound is four times the
# touched nets, which leaves room for the nets of spare buffers that a hold round adds
[[goal]]
figure = "nets_rerouted"
max = 116

# the zero test of ECO 1 must keep its bit-63 term, or a header with bunch ID 0 and no flags
# is lost; the zero run of the patched bench has such a header
[[fault]]
name = "zero_test_no_bit63"
patch = "eco/faults/zero_test_no_bit63.patch"
fails = "bench"

[[fault]]
name = "zero_test_no_bit63_unit"
patch = "eco/faults/zero_test_no_bit63.patch"
command = "build/eco1/src/tb/unit/run.sh"
says = "FAIL correction_tb"
