include = "signoff/sumbe_acc.limits.toml"
design = "designs/sumbe_acc_eco.json"

[vars]
slice_views = "build/acc_slice/views"

# The patched RTL's netlist is the reference that the ECO'd top is proved equal to.
[files]
synth = "build/sumbe_acc_eco/synth.v"
def = "build/sumbe_acc_eco/final.def"
gds = "build/sumbe_acc_eco/final.gds"

# Release 1.0's routed top is the start. The slices keep their databases and views from the same
# build, so only the top's own cells may change.
[frozen]
start = "build/sumbe_acc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cells that the ECO removed, as make LEVEL=sumbe_acc eco-frozen-except lists them.
except = [
  "_7580_",
  "load_slew240539",
  "load_slew240572",
  "load_slew240621",
  "load_slew240656",
  "load_slew244451",
  "load_slew244500",
  "load_slew244504",
  "load_slew244513",
  "load_slew248459",
  "load_slew248945",
  "load_slew267268",
  "rebuffer251628",
  "rebuffer251629",
  "rebuffer251630",
  "rebuffer251632",
  "rebuffer251638",
  "rebuffer251649",
  "rebuffer251656",
  "rebuffer251682",
  "rebuffer251688",
  "rebuffer251691",
  "rebuffer251708",
  "rebuffer254236",
  "rebuffer254238",
  "rebuffer254242",
  "rebuffer254247",
  "rebuffer254254",
  "rebuffer254256",
  "rebuffer254264",
  "rebuffer254287",
  "rebuffer254295",
  "rebuffer254305",
  "rebuffer254338",
  "rebuffer254349",
  "rebuffer254352",
  "rebuffer254362",
  "rebuffer254379",
  "rebuffer254386",
  "rebuffer254388",
  "rebuffer254389",
  "rebuffer261250",
  "rebuffer261251",
  "rebuffer261254",
  "rebuffer261255",
  "rebuffer261265",
  "rebuffer261975",
  "rebuffer261985",
  "rebuffer261992",
  "rebuffer262668",
  "rebuffer264873",
  "rebuffer264900",
  "rebuffer267507",
  "rebuffer267666",
  "remap260840",
  "remap260844",
  "remap260846",
  "remap260848",
  "remap260850",
  "u_config._219_",
  "u_config._221_",
  "u_config._222_",
  "u_config._223_",
  "u_config._224_",
  "u_config._225_",
  "u_config._226_",
  "u_config._227_",
  "u_config._228_",
  "u_config._229_",
  "u_config._230_",
  "u_config._231_",
  "u_config._233_",
  "u_config._234_",
  "u_config._235_",
  "u_config._236_",
  "u_config._237_",
  "u_config._238_",
  "u_config._239_",
  "u_config._240_",
  "u_config._241_",
  "u_config._243_",
  "u_config._244_",
  "u_config._246_",
  "u_config._247_",
  "u_config._248_",
  "u_config._249_",
  "u_config._251_",
]
reason = "the ECO removes the gates of the tile base's old next-state logic, and the layout's buffers behind them, that drive nothing once the D pins take the new logic"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# No register is added: the patched RTL synthesizes to release 1.0's 6,130 registers, and the
# frozen clock tree fails on any flop that the layout adds.
[[goal]]
figure = "registers"
max = 6130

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
