include = "signoff/sumbe_acc.limits.toml"
design = "designs/sumbe_acc.json"

[vars]
slice_views = "build/acc_slice/views"

[files]
synth = "build/sumbe_acc/synth.v"
def = "build/sumbe_acc/final.def"
gds = "build/sumbe_acc/final.gds"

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

[[macro]]
name = "acc_slice"
lef = "$slice_views/acc_slice.lef"
gds = "$slice_views/acc_slice.gds"
lib = { slow = "$slice_views/acc_slice_slow.lib", typical = "$slice_views/acc_slice_typical.lib", fast = "$slice_views/acc_slice_fast.lib" }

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
