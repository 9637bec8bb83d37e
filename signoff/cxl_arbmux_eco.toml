include = ["signoff/cxl_arbmux.limits.toml", "signoff/cxl_arbmux_block.toml"]
name = "cxl_arbmux-eco"
design = "$design_json"
patience = 3

# the patched design description; -D design_json=build/eco/design_v10.json runs
# the patched bench on release 1.0's RTL
[vars]
design_json = "build/eco/design.json"
layout = "build/eco/flow"
start = "build/flow/6_final.odb"

[files]
synth = "build/eco/orfs/results/asap7/cxl_arbmux/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# the functional ECO starts from release 1.0's final database and keeps its
# pins, their order, the outline and every placed cell
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the final database of release 1.0"

# targets of the change, derived from its size in runs/eco11_4.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 44

[[goal]]
figure = "cells_added"
max = 503

[[goal]]
figure = "nets_rerouted"
max = 1525
