include = "signoff/sumbe_acc.limits.toml"
name = "sumbe_acc_spare"
design = "designs/sumbe_acc_gated.json"

[vars]
slice_views = "build/acc_slice_spare/views"

# The spares add no logic, so release 1.3's reference, release 1.1's patched RTL netlist, stays.
[files]
synth = "build/sumbe_acc_eco/synth.v"
def = "build/sumbe_acc_spare/final.def"
gds = "build/sumbe_acc_spare/final.gds"

# Release 1.3's routed top is the start.
[frozen]
start = "build/sumbe_acc_scan_clock/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups are new cells in the fill of the start: gates and flops whose logic inputs hang on the groups' own tie cells and whose outputs are open, so they drive nothing of the design. Each spare flop's clock pin joins one leaf net of the tree, at most one a leaf, so those leaves gain a sink; no tree cell is added, moved or resized, and no start cell moves"

# Thirty-one groups of fifteen cells (thirteen gates and flops and two tie cells), as the spare plan
# gives them.
[[goal]]
figure = "cells_added"
max = 465

[[goal]]
figure = "cells_moved"
max = 0

# The 62 leaf nets that took a spare flop, and the groups' 62 new tie nets.
[[goal]]
figure = "nets_rerouted"
max = 124

# The spare flops feed nothing; the top keeps release 1.3's 6,130 registers.
[[goal]]
figure = "registers"
max = 6130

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

# Each slice counts with the spare slice's own run, its power included.
[[macro]]
name = "acc_slice"
lef = "$slice_views/acc_slice.lef"
gds = "$slice_views/acc_slice.gds"
lib = { slow = "$slice_views/acc_slice_slow.lib", typical = "$slice_views/acc_slice_typical.lib", fast = "$slice_views/acc_slice_fast.lib" }
report = "build/signoff/acc_slice_spare/report.json"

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
to = ["u_reset_sync.*"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_west_in.*"]
modes = ["func"]
reason = "rst_n also forces west_ready low, so the west registers that follow the handshake can see its assertion. The synchronizer's output falls with the pin and resets them at every edge while it is low. Where the pulse holds a clock edge, the ready flop is still in reset at release, so the release never reaches them. A pulse that holds no clock edge reopens the gate at release with the ready flop as it was, and a beat offered then is taken and lost: a fault of this design that release 1.6 mends"
