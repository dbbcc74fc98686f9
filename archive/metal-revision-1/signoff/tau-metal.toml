include = ["signoff/tau.limits.toml", "signoff/ir_feed.toml", "signoff/tau-metal.frozen.toml"]
name = "tau-metal"
design = "eco/metal/design.json"
patience = 2

# The patched RTL is the design, and its synthesis the reference for equivalence.
[files]
synth = "build/metal/synth/tau_top.v"
def = "build/metal/base/tau_top.def"
gds = "build/metal/base/tau_top.gds"

# GENERATED INPUTS
# The frozen table and the spare report come from this revision's layout, the supply feed and the
# manifest of the base layers from its parent. Each must equal the one built now. The manifest was
# written from the base layout as released, so a rebuilt parent that drifted fails here.
[[rebuilt]]
committed = "signoff/tau-metal.frozen.toml"
built = "build/signoff-inputs/tau-metal.frozen.toml"

[[rebuilt]]
committed = "signoff/ir_feed.toml"
built = "build/signoff-inputs/ir_feed.toml"

[[rebuilt]]
committed = "signoff/tau.base-layers.txt"
built = "build/signoff-inputs/tau.base-layers.txt"

[[rebuilt]]
committed = "doc/spares-metal.rpt"
built = "build/metal/base/spares.rpt"

# METAL ONLY
# No cell is added, removed, resized or moved. Only the 16 nets whose connections change are routed.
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
max = 16

# IR BUDGET
# The limit is 3% of the supply on each rail. The specification gives the block's own static drop
# at most 1.86% (section "Power, routing and clock tree"): the other 1.14 points are the top's grid
# and bumps, whose drop adds to ours and grows with our current. The share is held at the power of
# the workload's event stream, the window that the limits name.
[[goal]]
figure = "ir_drop_pct"
max = 1.86

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the register-domain flops and the core flops of chain 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_port.req_level_q*"]
reason = "request level of the register port into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.busy_q*", "u_config.done_q*"]
reason = "busy and done levels of the core back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_*", "u_config.read_data_q*"]
reason = "address, data and direction held while the request is up, read data held while done is up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins bypass the synchronisers and drive the flops directly"
