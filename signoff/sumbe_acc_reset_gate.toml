include = "signoff/sumbe_acc.limits.toml"
name = "sumbe_acc_reset_gate"
design = "designs/sumbe_acc_reset_gate.json"

[vars]
slice_views = "build/acc_slice_trunk/views"

# The patched RTL's netlist is the reference that the changed top is proved equal to.
[files]
synth = "build/sumbe_acc_reset_gate/synth.v"
def = "build/sumbe_acc_reset_gate/final.def"
gds = "build/sumbe_acc_reset_gate/final.gds"

# Release 1.5's routed top is the start. A spare NAND2 takes the synchronizer into the gate of
# west_ready, five new cells by the east outputs make a synchronizer of their own and the OR2 at their
# gate tree's root, and the trunks that the trunk check fails are routed again. No start cell moves.
[frozen]
start = "build/sumbe_acc_hold_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_east_reset_sync*"]
reason = "the east synchronizer's two flops are new sinks on one leaf net of the tree beside the east outputs; no tree cell is added, moved or resized"

# The east synchronizer's two flops, its inverter and tie cell, and the OR2.
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 13 nets of the gates (6 of them new), the 6 nets whose wires crossed the new cells, the 20
# trunks that leave M6 and M7 at the start, and the 196 nets near them that the router moved to make
# way on those layers.
[[goal]]
figure = "nets_rerouted"
max = 235

# Release 1.5's 6,131 registers and the east synchronizer's two flops.
[[goal]]
figure = "registers"
max = 6133

[[goal]]
figure = "power_mw"
max = 260

[[mode]]
name = "func"
sdc = ["constraints/sumbe_acc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sumbe_acc.sdc"]

# The scan ports carry no function outside shift, so in func the tester's side takes a tenth of
# the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Each slice counts with release 1.6's slice run, its power included.
[[macro]]
name = "acc_slice"
lef = "$slice_views/acc_slice.lef"
gds = "$slice_views/acc_slice.gds"
lib = { slow = "$slice_views/acc_slice_slow.lib", typical = "$slice_views/acc_slice_typical.lib", fast = "$slice_views/acc_slice_fast.lib" }
report = "build/signoff/acc_slice_trunk/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so only the routed netlist has the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.*", "u_east_reset_sync.*"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through two-stage reset synchronizers, one at the west edge and one beside the east outputs"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_west_in.*"]
modes = ["func"]
reason = "rst_n also closes the gate on west_ready, so the west registers that follow the handshake can see its assertion. The synchronizer's output falls with the pin and resets them at every edge while it is low, and the gate opens again only when that output rises at a clock edge, so the release never reaches them from the pin"
