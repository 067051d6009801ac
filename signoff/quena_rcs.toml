include = ["signoff/quena_rcs.limits.toml", "signoff/quena_rcs_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/quena_rcs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/quena_rcs/eco/6_final.odb"
gds = "build/flow/results/asap7/quena_rcs/eco/6_final.gds"

# project faults
[[fault]]
name = "shape_on_m8"
build = "python3 tests/cases/add_m8_shape.py build/flow/results/asap7/quena_rcs/eco/6_final.gds build/flow/results/asap7/quena_rcs/eco/6_final.gds"
command = "make check-top-layer"
says = "check_top_layer: FAIL, 1 shapes above M7"
needs = ["build/flow/results/asap7/quena_rcs/eco/6_final.gds"]

# committed hand-off views, rebuilt by make handoff from the final layout
[[rebuilt]]
committed = "handoff/quena_rcs.lef"
built = "build/handoff/quena_rcs.lef"

[[rebuilt]]
committed = "handoff/quena_rcs_slow.lib"
built = "build/handoff/quena_rcs_slow.lib"

[[rebuilt]]
committed = "handoff/quena_rcs_fast.lib"
built = "build/handoff/quena_rcs_fast.lib"

[[rebuilt]]
committed = "handoff/quena_rcs_shift_slow.lib"
built = "build/handoff/quena_rcs_shift_slow.lib"

[[rebuilt]]
committed = "handoff/quena_rcs_shift_fast.lib"
built = "build/handoff/quena_rcs_shift_fast.lib"

[[rebuilt]]
committed = "handoff/func.sdc"
built = "build/handoff/func.sdc"

[[rebuilt]]
committed = "handoff/shift.sdc"
built = "build/handoff/shift.sdc"
