include = "signoff/fusilier_common.toml"
name = "fusilier-eco"
design = "build/eco/design.json"
# As for release 1.2, the RTL proof needs three times the time-outs.
patience = 3

[vars]
layout = "build/eco/layout"

# The patched copy's synthesized netlist, and the ECO's layout
[files]
synth = "build/eco/synth/fusilier_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RELEASE 1.2'S BASE LAYERS
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The IRQ_LOW register is the tree's one new sink, on a leaf that drove
# seven flops or fewer, so no clock cell is added or moved.
except = ["spare_5_4_flop"]
reason = "release 1.3 changes only the metal and via masks up to Metal4 and Via3; the IRQ_LOW register, a spare flop, joins a free-running leaf of the core clock tree"

# ECO TARGETS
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

# The patch changes the pins of 23 nets (9 new, 14 tapped or untied), which
# are routed again in full. The router may shift a neighbour aside where a
# new wire reaches its pin, and one neighbour is allowed for each new net.
[[goal]]
figure = "nets_rerouted"
max = 32

# PLANTED FAULTS
# One Metal5 wire moved by a track in the ECO's DEF must fail the frozen check.
[[fault]]
name = "moved_metal5_wire"
build = "python3 eco/move_wire.py build/eco/layout/6_final.def"
fails = "frozen:layer/Metal5"

# The IRQ_LOW bench on the patched RTL: each fault is a change of
# eco/irq_low.patch and must fail the check named.
[[fault]]
name = "irq_low_polarity_ignored"
patch = "eco/faults/irq_low_polarity_ignored.patch"
build = "make eco-src"
command = "make eco-bench-rtl"
says = "irq_polarity"

[[fault]]
name = "irq_low_not_read_back"
patch = "eco/faults/irq_low_not_read_back.patch"
build = "make eco-src"
command = "make eco-bench-rtl"
says = "ctrl_readback"

[[fault]]
name = "irq_low_reset_one"
patch = "eco/faults/irq_low_reset_one.patch"
build = "make eco-src"
command = "make eco-bench-rtl"
says = "ctrl_reset"
