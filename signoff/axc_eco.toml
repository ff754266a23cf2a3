include = ["signoff/axc.limits.toml", "signoff/axc_common.toml"]
name = "axc_eco"
design = "eco/design.json"
patience = 3

# Release 1.5: the metal-only ECO that adds CONTROL.SWAP_HOLD on release 1.4's final database
# (variant eco), written as flow variant swap_hold. Synthesis of the patched RTL by the frozen
# synthesis step is variant swap_hold_rtl.
[vars]
stage = "6_final"
variant = "swap_hold"

[files]
synth = "build/flow/results/asap7/axc/swap_hold_rtl/1_2_yosys.v"
odb = "build/flow/results/asap7/axc/$variant/$stage.odb"
gds = "build/flow/results/asap7/axc/$variant/6_final.gds"

# The base layers are release 1.4's: the ECO stage also holds the start's placed cells to the digest
# of release 1.4's build (eco/release_1.4_placed.sha256) before it changes anything.
[frozen]
start = "build/flow/results/asap7/axc/eco/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_19_flop_0"]
# The listed layers must stay as release 1.4 drew them. The changed nets are routed on M1 to M6, so
# V6 and M7, which hold the upper runs of the clock trunk, and the grid's V7 to M9 are held whole.
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "spare_19_flop_0 is the SWAP_HOLD register: it gains a clock from its nearest leaf net of clk, so the clock tree gains a sink. A metal-only change may redraw any metal and via, and the ECO keeps to M1 to M6"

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

# The plan changes 28 nets (physical design notes, Release 1.5 ECO), and 2 more are allowed for a
# net that the tool counts as rerouted where only its connections changed.
[[goal]]
figure = "nets_rerouted"
max = 30
