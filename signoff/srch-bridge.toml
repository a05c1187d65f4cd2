include = ["signoff/srch.limits.toml", "signoff/srch-common.toml"]
design = "build/bridge/design.json"
patience = 4

# the metal-only change of revision 1.4 on the rebuilt release 1.3 layout
# the proof of the edited netlist before routing reads edit.def (-D layout_def=...)
[vars]
layout = "build/bridge/layout"
layout_def = "build/bridge/layout/final.def"

[files]
synth = "build/bridge/synth.v"
def = "$layout_def"
gds = "$layout/final.gds"

# The layers listed stay as in the start. The change draws mcon, met1, via, met2, via2 and met3, where every rerouted
# net runs, and li1: a spare's pins lie on li1, and each new pin via brings its li1 pad with its contact.
[frozen]
start = "build/refused/layout/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "metal-only change on the release 1.3 base: two spares and the first stage's data are reconnected and the changed nets routed again on met1 to met3"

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

# the 7 nets of the gate list (4 nets of the release whose pins it changes, the tie net of the group and the 2 nets
# that it adds), and up to six held neighbours that the router may free beside a taken pin
[[goal]]
figure = "nets_rerouted"
max = 13
