include = "signoff/sumbe_acc.limits.toml"
name = "sumbe_acc_hold_base"
design = "designs/sumbe_acc_hold_base.json"

[vars]
slice_views = "build/acc_slice_spare/views"

# The patched RTL's netlist is the reference that the changed top is proved equal to.
[files]
synth = "build/sumbe_acc_hold_base/synth.v"
def = "build/sumbe_acc_hold_base/final.def"
gds = "build/sumbe_acc_hold_base/final.gds"

# Release 1.4's routed top is the start. The change is made in metal and vias alone, on spare cells
# that the start already holds.
[frozen]
start = "build/sumbe_acc_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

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

# The cut and new nets that the plan counts in its section Release 1.5 ECO.
[[goal]]
figure = "nets_rerouted"
max = 27

# Release 1.4's 6,130 registers and the spare flop that holds hold_base.
[[goal]]
figure = "registers"
max = 6131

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
