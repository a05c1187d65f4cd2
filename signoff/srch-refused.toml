include = ["signoff/srch.limits.toml", "signoff/srch-common.toml"]
design = "build/refused/design.json"
patience = 4

# the metal-only change of revision 1.3 on the rebuilt release 1.2 layout
# the proof of the edited netlist before routing reads edit.def (-D layout_def=...)
[vars]
layout = "build/refused/layout"
layout_def = "build/refused/layout/final.def"

[files]
synth = "build/refused/synth.v"
def = "$layout_def"
gds = "$layout/final.gds"

# A spare cell's pins lie on li1, so its first connection needs a new mcon; every rerouted net keeps to met1 to met3.
[frozen]
start = "build/srch/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3"]
reason = "metal-only change on the release 1.2 base: spares are reconnected and the changed nets routed again on met1 to met3"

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

[[goal]]
figure = "nets_rerouted"
max = 40
