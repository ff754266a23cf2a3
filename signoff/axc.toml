include = ["signoff/axc.limits.toml", "signoff/axc_common.toml"]
design = "design.json"
patience = 3

# The flow writes variant base up to the GDS. The timing ECO on the routed database writes variant
# eco, which copies base unchanged when nothing misses, so eco is the hand-off.
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/axc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/axc/$variant/$stage.odb"
gds = "build/flow/results/asap7/axc/$variant/6_final.gds"
