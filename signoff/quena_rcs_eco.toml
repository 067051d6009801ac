# The ECO judged against the routed base layout it starts from. Only new and
# resized cells may move, and the pins and outline stay as they are.
include = "signoff/quena_rcs.toml"
name = "quena_rcs_eco"

[frozen]
start = "build/flow/results/asap7/quena_rcs/base/6_final.odb"
keep = ["placement", "pins", "outline"]
