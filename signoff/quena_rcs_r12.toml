# Release 1.2: the excess mark, made on the release 1.1 layout with spare
# cells and wires on M1 to M4 alone.
include = ["signoff/quena_rcs.limits.toml", "signoff/quena_rcs_common.toml"]
name = "quena_rcs_r12"
design = "eco/design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/quena_rcs/r12/1_2_yosys.v"
odb = "build/flow/results/asap7/quena_rcs/r12/6_final.odb"
gds = "build/flow/results/asap7/quena_rcs/r12/6_final.gds"

# Every cell and fill of release 1.1 stays in its place, and the upper
# masks stay as they are.
[frozen]
start = "build/flow/results/asap7/quena_rcs/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "release 1.2 is a change of the lower metal and via masks of the release 1.1 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# project faults
[[fault]]
name = "r12_shape_on_m8"
build = "python3 tests/cases/add_m8_shape.py build/flow/results/asap7/quena_rcs/r12/6_final.gds build/flow/results/asap7/quena_rcs/r12/6_final.gds"
command = "make check-top-layer CHECK_RESULTS=build/flow/results/asap7/quena_rcs/r12"
says = "check_top_layer: FAIL, 1 shapes above M7"
needs = ["build/flow/results/asap7/quena_rcs/r12/6_final.gds"]
