# The routed top after a hold ECO that changed it. The ECO passes a database
# that meets hold through unchanged, and sign-off then reads
# signoff/fbc_encoder.toml alone, since a [frozen] start equal to the final
# layout has nothing to compare.
include = "signoff/fbc_encoder.toml"
name = "fbc_encoder"

[frozen]
start = "build/top/results/asap7/fbc_encoder/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the hold ECO adds delay buffers to the routed top and reroutes only their nets and their neighbours'"
